revc-2: revision C in metal on release 1.5, the nets and spares (a study)
=========================================================================

Revision C adds one register bit (``STATUS.error_seen``), one constant bit in the AHB ``ID`` word and one constant bit in
the IDCODE. On release 1.5's final netlist and DEF (DEF sha256 ``afa55cc3b65d``, the layout signed off in run spares-3)
all three can be made from spares in four islands:

- 18 logic gates, one delay cell and one ``fabric_clk`` scan flop in the register file's islands ``spare_05``, ``spare_10``
  and ``spare_11``
- one ``AO22x1`` in the TAP's island ``spare_04``

Every existing net that the change joins was found by tracing cells from the registers and ports, and then its
function was proved by simulating every value of its full support. Together the joins cut 46 tie connections and move
three loads of old cells onto new nets. No cell is added, removed, moved or resized.

The patched copy of the netlist agrees with revision C's synthesized netlist on all 9,898 register inputs and outputs
in random simulation, and in a biased simulation that exercises the clear, the hold and both reads. That biased check
catches all 7 wrong patches tried on it. The equivalence checker proves the patched netlist equal to revision C's RTL,
but only once the spare flop's instance carries revision C's register name (see *Risks*).

Nothing was laid out, routed or timed. The timing figures below are release 1.5's signed-off figures plus estimates.

The logic
---------

Revision C's RTL, taken to the netlist's nets:

.. code-block:: text

    adding6|adding7 = OR of delta[5:0] of g_counter[6] and of g_counter[7]   (delta is 0 while rebase is high)
    status_write    = write_enable & (access_word == 2)
    error_clear     = status_write & ahb_hwdata[5]
    D(error_seen)   = rst_n & (adding6 | adding7 | (error_seen & ~error_clear))
    ahb_hrdata[5]   = old bit 5 | (data_valid & ~data_write & access_word == 2 & error_seen)
    ahb_hrdata[1]   = old bit 1 | (data_valid & ~data_write & access_word == 0)
    D(data_shift[28]) = old D | (state == CAPTURE_DR & instruction == IDCODE)

Here ``rst_n`` is the register file's synchronized reset (``register_rst_n``, bypassed by ``test_mode``).

Existing nets that the change joins
-----------------------------------

All names below are written exactly as the DEF spells them. "Exhaustive" means that every assignment of the net's
whole support (all the registers and ports in its fan-in cone, listed by tracing) was simulated against the reference
function. Two random draws of every other variable were also checked to confirm that the net depends on nothing else.
Over a complete support that amounts to a proof.

Set term: the increments of counters 6 and 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No net of release 1.5 carries ``adding``, or an OR of any subset of the delta bits, or ``low_step != 0`` or
``high_step != 0``. All 2^6 subsets of delta's bits and all 2^8 subsets of the lane steps were searched, both alone and
with ``~rebase``, in both polarities. Every delta bit itself does exist, in one polarity or both. In each counter these
nets are the addend of the count adder (``count + delta``), and several of them are full-adder carry inputs.

.. code-block:: text

   | bit | counter 6 net (driver) | counter 7 net (driver) | polarity used |
   | delta[0] | `_12293_` (`_37543_` AO32x1) | `_12138_` (`_37401_` AO32x1) | true |
   | delta[1] | `_12311_` (`_37560_` INVx1); true form `_12310_` | `_12158_` (`_37420_` INVx1); true form `_12157_` | inverted |
   | delta[2] | `_12323_` (`_37568_` NOR2x1) | `_12170_` (`_37428_` NOR2x1) | true |
   | delta[3] | `_12335_` (`_37576_` NAND2x1) | `_12182_` (`_37436_` NAND2x1) | inverted (only form) |
   | delta[4] | `_12343_` (`_37582_` AO33x2) | `_12190_` (`_37442_` OA211x2) | true |
   | delta[5] | `_12349_` (`_37587_` OR3x1); true form `_12350_` | `_12196_` (`_37447_` OR3x1); true form `_12197_` | inverted |

These functions were established in three steps:

1. The count registers' D cones were traced.
2. Each net was matched against ``delta = rebase ? 0 : low_step + 2*high_step``, computed from the gray synchronizer's
   ``q[7:0]``, ``low_last[3:0]``, ``high_last[3:0]`` and ``counter_rebase``.
3. Each match was checked exhaustively over those 17 registers. Every net's traced support lies within them (6 to 17
   registers).

Because ``low_step + 2*high_step`` cannot overflow 6 bits (at most 45), ``|delta`` is exactly "a lane stepped and no
rebase".

Synthesis of revision C (same settings as release 1.5's, 32,524 cells against revision B's 32,461) also builds the set
term from the same twelve delta terms. All six bits of both counters appear in its ``error_seen`` cone, combined with
AND5/OR5/AO32 cells. A comparison of the two synthesized netlists on shared
register values finds that revision B and revision C differ only at ``ahb_hrdata[1]``, ``ahb_hrdata[5]``,
``u_tap.data_shift[28]``'s D and the new register.

Clear term and reset
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   | net | driver | function | how |
   | `net4275` | `rebuffer4275` INVx1 | `~write_enable` = `~(data_valid & data_write & rst_n)` | exhaustive over `access_word[5:0]`, `data_valid`, `data_write`, the reset synchronizer's `stage[1]`, `fabric_rst_n`, `test_mode` |
   | `_08134_` | `_33277_` OR2x2 | `access_word != 2` | same (support: `access_word[5:0]`) |
   | `net4316` | `rebuffer4316` BUFx4 | `~rst_n` = `~(test_mode ? fabric_rst_n : stage[1])` | same (support: `fabric_rst_n`, `stage[1]`, `test_mode`) |
   | `ahb_hwdata[5]` | port | write data bit 5; no load in release 1.5, no routing | DEF |

No net of release 1.5 decodes a STATUS write, because revision B has none. The write strobes' shared decode consists
of these nets, all proved the same way, and none of them can stand in for a STATUS write:

- ``_12140_`` (AND3x2) and its buffer ``net4805`` are ``write_enable``.
- ``_13481_`` is ``~(write_enable & access_word == 1)``.
- ``_32929_`` is ``~(write_enable & access_word == 5)``.
- ``_12031_`` is ``~rst_n | (write_enable & access_word == 3)``, the BIST_CTRL clock gate's enable.

So one NOR2 of ``net4275`` and ``_08134_`` makes ``status_write``. The other copies of ``~rst_n`` are ``net675`` and
``net4244``, and those of ``rst_n`` are ``_08371_``, ``net4243``, ``net2879``, ``net2880``, ``net2881``, ``net4294`` and ``net4504``.
``net4316`` is the nearest to ``spare_11``.

Read path
~~~~~~~~~

Synthesis merged the frontend's output gate (``data_valid & ~data_write``) into every product term of the read
multiplexer. For example, ``_08176_`` is ``~(data_valid & ~data_write & access_word == 33)``, so no net carries the
ungated ``read_data``. Each bit's multiplexer ends at a port buffer:

.. code-block:: text

   | bit | path to the port | net cut at the buffer |
   | 5 | `_33386_` OA211x2 (`_08238_`) and `_33385_` OA332x1 (`_08237_`) → `_33387_` NAND2x1 → `net1257` → `output1257` BUFx3 → `ahb_hrdata[5]` | `net1257` at `output1257/A` |
   | 1 | `_33340_` OA211x2 → `_08196_` (= ~bit 1) → `_33341_` INVx1 → `net1241` → `output1241` BUFx2 → `ahb_hrdata[1]` | `net1241` at `output1241/A` |

The new terms therefore join at the buffer's input, each with its own read qualifier, and are proved equal to joining
ahead of the gate. The read decodes were proved exhaustively like the write decodes:

.. code-block:: text

   | net | driver | function | used by |
   | `_08166_` | `_33309_` INVx2 | `~(data_valid & ~data_write)`, "not a read data phase" | every `ahb_hrdata` bit |
   | `_08134_` | `_33277_` OR2x2 | `access_word != 2` | STATUS bits 0 to 4 |
   | `_08306_` | `_33466_` OR2x2 | `~(data_valid & ~data_write & access_word == 0)`, the ID read select | ID's ones at bits 17, 20, 22, 24, 26, 30 |

``_08306_`` is exactly the negated ID term, so bit 1 needs a single NAND2. No net carries the STATUS read select, so
bit 5 needs one gate for it.

IDCODE bit 28
~~~~~~~~~~~~~

Bit 28 is 0 in 32'h2475_2001, so synthesis folded it out of ``u_tap.data_shift[28]``'s capture. That flop's D is
``_26441_ = OAI21(A1 _05906_ scan_ctrl[28] QN, A2 _26355_, B _26440_)``, which equals
``(scan_ctrl[28] & SCAN_CTRL capture) | ~_26440_``.

The IDCODE's ones (bit 29 among them) use ``_26391_`` (OR3x1 ``_51484_``, 8 loads). ``_26391_`` is
``~(state == CAPTURE_DR & instruction == 4'b0001)``, proved exhaustively over ``u_tap.state[3:0]`` and
``u_tap.instruction[3:0]`` (its whole support). Its siblings are ``_26355_`` (SCAN_CTRL), ``_26360_`` (BIST_STATUS) and
``_26374_`` (BIST_CTRL).

``_26440_`` has one load, ``_51534_/B``. Replacing it there by ``_26440_ & _26391_`` gives
``D = old D | (CAPTURE_DR & IDCODE)``. That takes one ``AO22x1`` whose B1 and B2 stay on their tie, so it acts as an AND2.

The change in 2-input gates
---------------------------

.. code-block:: text

   | group | gates | equation |
   | set term | 10 | `a = NOR2(d6[0], d6[2])`, `b = NOR2(d6[4], d7[0])`, `c = NOR2(d7[2], d7[4])`, `e = NAND2(~d6[1], ~d6[3])`, `f = NAND2(~d6[5], ~d7[1])`, `g = NAND2(~d7[3], ~d7[5])`, `k = NAND2(a, b)`, `m = NOR2(e, f)`, `p = NAND2(c, m)`, `r = NOR2(g, k)`; then `set = p | ~r` |
   | clear and hold | 2 | `status_write = NOR2(net4275, _08134_)`; `kept = AOI21(status_write, ahb_hwdata[5], QN) = error_seen & ~error_clear` |
   | next state | 2 | `low = NOR2(p, kept)`; `D = AOI21(low, r, ~rst_n) = rst_n & (set \| kept)` |
   | STATUS read | 3 | `status_read = NOR2(_08166_, _08134_)`; `error_seen = INV(QN)`; `bit5 = AO22(net1257, net1257, status_read, error_seen)` |
   | ID read | 1 | `bit1 = NAND2(_08196_, _08306_)` |
   | hold delay | 1 delay cell | `ahb_hwdata[5]` through an `HB1xp67`, as every other used `ahb_hwdata` bit has (see *Timing*) |
   | IDCODE | 1 (TAP) | `AND2(_26440_, _26391_)` into `_51534_/B` |

The bit takes 14 gates rather than the plan's 8, because its 12-input OR has no old partial net to start from. The
decodes take 2 gates rather than up to 10, because old nets already serve for everything except the STATUS write and
the STATUS read select. In total the register file uses 18 gates, one delay cell and one flop, and the TAP uses one
gate. The plan allowed 8 + 3 + 10 = 21.

The flop's QN is the only output of an ``SDFHx1``, so D is built for the true state and the read takes one inverter.
Storing the inverted state would save that inverter. We rejected it because the register would then not pair with
revision C's ``error_seen``.

Mapping onto spares
-------------------

Chosen by distance (next section). Where a 3- or 4-input spare stands in for a 2-input gate, its unused pins either
stay on their tie or are joined in pairs:

- An ``OAI21`` with A2 on its tie is a NAND2.
- An ``AOI22`` with A1=A2 and B1=B2 is a NOR2.
- An ``AOI22`` with B1=B2 is an AOI21.
- An ``AO22`` with A1=A2 is an AO21.

This keeps the set tree's first two levels and the read gates in ``spare_05``, beside the counters and the bit 5 port
buffer.

.. code-block:: text

   | spare | master | pins ← net | output net | function | join distance (um) |
   | `spare_05_nor2_0` | NOR2x1 | A `_12293_`, B `_12323_` | `revc_counted_a` | ~(d6[0]\|d6[2]) | 3.8, 5.2 |
   | `spare_05_nor2_1` | NOR2x1 | A `_12343_`, B `_12138_` | `revc_counted_b` | ~(d6[4]\|d7[0]) | 6.7, 11.2 |
   | `spare_05_nor2_2` | NOR2x1 | A `_12170_`, B `_12190_` | `revc_counted_c` | ~(d7[2]\|d7[4]) | 11.3, 11.4 |
   | `spare_05_nand2_0` | NAND2x1 | A `_12311_`, B `_12335_` | `revc_counted_e` | d6[1]\|d6[3] | 2.9, 3.9 |
   | `spare_05_nand2_1` | NAND2x1 | A `_12349_`, B `_12158_` | `revc_counted_f` | d6[5]\|d7[1] | 6.2, 12.0 |
   | `spare_05_nand2_2` | NAND2x1 | A `_12182_`, B `_12196_` | `revc_counted_g` | d7[3]\|d7[5] | 12.6, 12.3 |
   | `spare_05_oai21_0` | OAI21x1 | A1 `revc_counted_a`, B `revc_counted_b`, A2 stays tied low | `revc_counted_k` | NAND2 | 2.9, 3.2 |
   | `spare_11_nor2_0` | NOR2x1 | A `revc_counted_e`, B `revc_counted_f` | `revc_counted_m` | NOR2 | 28.0, 29.3 |
   | `spare_11_nand2_0` | NAND2x1 | A `revc_counted_c`, B `revc_counted_m` | `revc_counted_p` | NAND2 | 30.3, 1.9 |
   | `spare_11_nor2_1` | NOR2x1 | A `revc_counted_g`, B `revc_counted_k` | `revc_counted_r` | NOR2 | 30.3, 27.8 |
   | `spare_10_nor2_0` | NOR2x1 | A `net4275`, B `_08134_` | `revc_status_write` | write_enable & word 2 | 6.4, 9.5 |
   | `spare_11_delay_0` | HB1xp67 | A `ahb_hwdata[5]` | `revc_write_data5` | hold delay | 62.6 from the pin |
   | `spare_11_aoi21_0` | AOI21x1 | A1 `revc_status_write`, A2 `revc_write_data5`, B `spare_11_flop_0__scan_q` | `revc_error_kept` | error_seen & ~clear | 22.0, 3.2, 5.8 |
   | `spare_11_nor2_2` | NOR2x1 | A `revc_counted_p`, B `revc_error_kept` | `revc_error_low` | NOR2 | 1.4, 3.0 |
   | `spare_11_aoi22_0` | AOI22x1 | A1 `revc_error_low`, A2 `revc_counted_r`, B1=B2 `net4316` | `revc_error_next` | rst_n & (set\|kept) | 2.7, 3.0, 17.1; to D 7.5 |
   | `spare_11_flop_0` | SDFHx1 | D `revc_error_next`; CLK `clknet_leaf_10_fabric_clk`, SE `net4541`, SI `_00480_` kept | QN `spare_11_flop_0__scan_q` (kept, still SI of `spare_11_flop_1`) | error_seen | |
   | `spare_11_inv_0` | INVx1 | A `spare_11_flop_0__scan_q` | `revc_error_seen` | error_seen | 2.5 |
   | `spare_05_aoi22_0` | AOI22x1 | A1=A2 `_08166_`, B1=B2 `_08134_` | `revc_status_read` | read phase & word 2 | 20.8, 24.6 |
   | `spare_05_ao22_0` | AO22x1 | A1=A2 `net1257`, B1 `revc_status_read`, B2 `revc_error_seen` | `revc_read_data5` → `output1257/A` | bit 5 | 15.8, 0.3, 28.5; to load 16.9 |
   | `spare_10_nand2_0` | NAND2x1 | A `_08196_`, B `_08306_` | `revc_read_data1` → `output1241/A` | bit 1 | 16.6, 9.9; to load 17.2 |
   | `spare_04_ao22_0` | AO22x1 | A1 `_26440_`, A2 `_26391_`, B1/B2 stay on `spare_04_low_3` | `revc_idcode_hold28` → `_51534_/B` | AND2 | 6.2, 6.3; to load 6.9 |

The 20 new nets are named ``revc_*``. The join distances are Manhattan distances between cell centres, from the spare
to the nearest pin of the net it joins or to the spare that drives a new net. For ``ahb_hwdata[5]`` the distance runs
to the port pin, which is on M5 at (145.45, 103.58) um. Counted once per net, these distances add up to about 570 um,
a lower bound on the new wire.

Connections cut and moved
~~~~~~~~~~~~~~~~~~~~~~~~~

- **Tie connections cut (46 pins).** All input pins of the gates in the table, including the flop's D
  (``spare_11_low_0``), are cut from their tie nets, except ``spare_05_oai21_0/A2`` and ``spare_04_ao22_0/B1`` and ``/B2``,
  which must stay tied low. This leaves ``spare_05_low_1`` and ``spare_05_low_3`` with no loads. Their ``TIELOx1`` cells
  stay in place with open outputs, and the other tie nets keep 2 to 8 loads.
- **Old loads moved.**
  - ``output1257/A`` moves from ``net1257`` to ``revc_read_data5``, and ``net1257`` then feeds ``spare_05_ao22_0``.
  - ``output1241/A`` moves from ``net1241`` to ``revc_read_data1``. ``net1241`` is left with its driver ``_33341_`` only, and
.. code-block:: text

    that inverter stays in place with an open output.

  - ``_51534_/B`` moves from ``_26440_`` to ``revc_idcode_hold28``, and ``_26440_`` then feeds ``spare_04_ao22_0``.
- **Nets rerouted.** Besides the 20 new nets, these existing nets are rerouted:
  - the 12 delta nets
  - ``net4275``, ``_08134_``, ``_08166_``, ``_08196_``, ``_08306_`` and ``net4316``
  - ``net1257``, ``net1241`` and ``_26440_`` (each loses or gains its one load)
  - ``_26391_``
  - ``spare_11_flop_0__scan_q``
  - ``ahb_hwdata[5]``, which has no routing yet
  - the freed tie nets

Distances and the islands' stock
--------------------------------

Euclidean distance in um from each net's driver to each island's centre. The centres are ``spare_05`` (150.28, 14.58),
``spare_10`` (123.33, 39.42), ``spare_11`` (145.15, 39.42) and ``spare_04`` (123.33, 14.58).

.. code-block:: text

   | net | driver at | spare_05 | spare_10 | spare_11 | spare_04 |
   | counter 6 delta nets | (146.2..148.3, 13.6..16.1) | 2.2 to 4.3 | 32.7 to 35.9 | 23.4 to 26.0 | 22.9 to 25.0 |
   | counter 7 delta nets | (144.7..146.9, 21.7..23.4) | 8.7 to 9.4 | 27.8 to 28.9 | 16.2 to 17.7 | 22.6 to 25.1 |
   | `net4275` | (132.2, 23.1) | 20.0 | 18.6 | 20.8 | 12.3 |
   | `_08134_` | (130.1, 19.6) | 20.8 | 21.0 | 24.9 | 8.4 |
   | `_08166_` | (132.2, 18.8) | 18.5 | 22.5 | 24.4 | 9.8 |
   | `net4316` | (137.1, 26.9) | 18.0 | 18.7 | 14.9 | 18.5 |
   | `net1257` / `output1257` | (134.9, 15.8) / (134.0, 16.1) | 15.4 / 16.3 | 26.3 / 25.7 | 25.8 / 25.9 | 11.6 / 10.8 |
   | `_08196_` (route runs north to y 50.6) | (128.4, 13.6) | 21.9 | 26.3 | 30.7 | 5.2 |
   | `_08306_` (loads up to y 38.2) | (131.1, 19.6) | 19.9 | 21.3 | 24.3 | 9.2 |
   | `net1241` / `output1241` | (128.1, 50.6) / (127.8, 51.4) | 42.3 / 43.1 | 12.2 / 12.8 | 20.4 / 21.1 | 36.4 / 37.1 |
   | `ahb_hwdata[5]` pin | (145.5, 103.6) | 89.1 | 67.9 | 64.2 | 91.7 |
   | `_26440_` / `_51534_` | (116.7, 15.3) / (116.3, 15.0) | 33.6 / 34.0 | 25.1 / 25.4 | 37.3 / 37.8 | 6.6 / 7.1 |
   | `_26391_` | (116.4, 20.9) | 34.5 | 19.8 | 34.2 | 9.4 |

Some decode and read nets are nearer to the TAP's island ``spare_04`` than to any register-file island. We kept the
TAP's island for the TAP, so a later TAP fix still finds its gates there.

.. code-block:: text

   | spares | stock in the three register-file islands | used | left |
   | NOR2x1 | 9 | 7 (05: 3, 11: 3, 10: 1) | 2 |
   | NAND2x1 | 9 | 5 (05: 3, 11: 1, 10: 1) | 4 |
   | AOI21x1 | 3 | 1 (11) | 2 |
   | OAI21x1 | 3 | 1 (05) | 2 |
   | AO22x1 | 3 | 1 (05) | 2 |
   | AOI22x1 | 3 | 2 (05, 11) | 1 |
   | XOR2x2 | 3 | 0 | 3 |
   | INVx1 | 6 | 1 (11) | 5 |
   | BUFx2 | 6 | 0 | 6 |
   | HB1xp67 | 3 | 1 (11) | 2 |
   | SDFHx1 (`fabric_clk`) | 6 | 1 (`spare_11_flop_0`) | 5 |
   | TAP island `spare_04` | 3 NAND2, 3 NOR2, one each of AOI21, OAI21, AO22, AOI22, XOR2, 2 INV, 2 BUF, 1 HB1, 2 DFFASRHQNx1 | 1 AO22 | all but the AO22 |

The register file uses 18 of the 39 logic gates and one of the 9 buffers and delay cells.

Timing
------

The figures below are release 1.5's signed-off slacks from run spares-3, in func mode (capture mode gives the same
at these ends). The deltas are estimates, not measurements.

.. code-block:: text

   | end | SS setup | FF hold | effect of the change (estimate) |
   | `ahb_hrdata[5]` | +661.5 ps | +109.6 ps | adds one AO22 and about 33 um of detour, so setup drops by tens of ps |
   | `ahb_hrdata[1]` | +683.2 ps | +123.0 ps | replaces the INV with a NAND2 and adds about 34 um of detour |
   | `count[31]` of counters 6 and 7 (downstream of the delta nets) | +465 / +470 ps | +51 ps | one extra gate load and up to 12 um on each delta net, a few ps |
   | `u_tap.data_shift[28]` | +18.8 ns | +24.9 ps | one AO22 on its capture path, so hold grows |
   | `control[5]` (from `ahb_hwdata[12]` through an HB1xp67 input buffer and an AND2) | | +13.1 ps | the pattern for the new port path |

The new paths:

- **Set path.** It adds five gate levels and about 60 um after the delta nets. The bit 0 count ends of counters 6 and 7, a few gates
  after the delta nets, have +1.67 and +1.71 ns at SS, so this path should keep more than 1 ns of its 2.5 ns.
- **Hold loop.** It runs QN → AOI21 → NOR2 → AOI22 → D on one leaf, with an estimated hold above +30 ps at FF.
- **``ahb_hwdata[5]`` path.** Its minimum input delay is 0. Without a delay cell it would run the 64 um wire, an AOI21
  and an AOI22 into D. At FF that is about as fast as the ``control[5]`` path without its HB1xp67, which is near
  0 ps. It therefore gets ``spare_11_delay_0`` like the other used write-data bits, for an estimated +10 to +20 ps.
  Setup is about 1 ns plus under 150 ps of cell and wire delay, against 2.5 ns.
- **Read path.** It runs from ``error_seen`` through the INV, 28.5 um of wire and the AO22 into the existing
  ``output1257`` route, against the 1.0 ns port budget.

The ECO's own routed timing must confirm all of this at SS, FF and TT in every mode, and hold on every new end must
clear the 8 ps threshold of release 1.5's routed ECO.

How the plan was checked
------------------------

The checks ran as scripts in the build folder, not in the project, on copies of the netlist, the DEF and the Liberty files.

.. code-block:: text

   | check | result |
   | Random simulation of the patched netlist (`revc_metal.v`) against revision C synthesized with release 1.5's settings. All register D and enable pins, macro inputs and output ports, matched by register name with `spare_11_flop_0` as `error_seen`, on 4,096 states. | 9,898 ends agree. Only the 16 `scan_out` ports differ, as they do between revision B's synthesized netlist and release 1.5 unpatched, because synthesis has no chains. |
   | The same check of revision B's synthesized netlist against release 1.5's final netlist | agrees apart from `scan_out`, which shows the method works |
   | Biased simulation on 32,768 states: counters often idle (set term 0 in 18,145), the ID or STATUS words often addressed, CAPTURE_DR with IDCODE often present. Covers error_seen's D, `ahb_hrdata[1]`, `ahb_hrdata[5]` and `data_shift[28]`'s D. | 0 differences |
   | The biased check on 7 wrong patches: clear on `ahb_hwdata[6]`, a delta bit left out, the reset of the wrong polarity, ID bit 1 without the read qualifier, the IDCODE bit on the SCAN_CTRL capture, the STATUS read on the write strobe, the hold term without the clear | all 7 caught |
   | The equivalence checker, job as the flow's (scan outputs dropped, `scan_en` held at 0), patched netlist against revision C's RTL | EQUIVALENT in 7.6 s when the flop instance is named `u_fabric.u_registers.error_seen$_SDFF_PP0_`. With its own name `spare_11_flop_0` the result is INCONCLUSIVE (63 s), and also INCONCLUSIVE with the resets named (budget out at 1,063 s). A wrong patch (clear on `ahb_hwdata[6]`) did not pass. The same job on release 1.5 unpatched against revision B's RTL gives EQUIVALENT, as the project's run did. |

Risks and open points
---------------------

1. **Equivalence pairing.** The checker does not pair ``spare_11_flop_0`` with revision C's ``error_seen`` by itself.
   Release 1.6 needs one of two fixes before its proof can pass:
   - rename the instance in the database (no mask changes, but the frozen check against release 1.5 may count it as
.. code-block:: text

     a changed cell)

   - give the checker the pairing through its hints
2. **Hold on ``ahb_hwdata[5]``.** The estimate without the delay cell is near 0 ps at FF. The delay cell is in the plan,
   but its effect is not measured. If it is still short, ``spare_11_buf_*`` or the second delay cell in ``spare_05`` or
   ``spare_10`` remain.
3. **Routing on M1 to M5 only.** There are several long runs:
   - ``ahb_hwdata[5]``: 63 um from the M5 pin down to ``spare_11``
   - six set-tree nets and ``revc_error_seen``: about 30 um each between ``spare_05`` and ``spare_11``
   - ``revc_status_read``'s inputs: about 21 to 25 um
   - the ``net1241`` detour: about 17 um

   Congestion on M2 to M5 around the register file is not known. If the router needs M6 for the north run, a spare
   buffer of a core island on the way (``spare_17``, ``spare_23``) can serve as a repeater below M6.
4. **3- and 4-input spares in 2-input roles.** These are ``spare_05_oai21_0`` (A2 must stay tied), ``spare_05_aoi22_0``,
   ``spare_11_aoi22_0`` and ``spare_05_ao22_0`` (paired pins). The functions are proved, but a later tie cleanup must not
   cut ``spare_05_oai21_0/A2`` or ``spare_04_ao22_0/B1`` and ``/B2``. An all-2-input mapping also fits the stock (8 NOR2,
   6 NAND2, 2 AOI21, 1 AO22 and 1 INV), at the cost of more wire between ``spare_05`` and ``spare_11``.
5. **The scan net.** ``spare_11_flop_0__scan_q`` gains two loads (about 8 um). Shift timing of that hop must be judged
   again, but chain order and lengths stay.
6. **Reset and test mode.** ``net4316`` is the register file's own reset after its test-mode bypass, as revision C's
   RTL has it. In test mode that reset follows ``fabric_rst_n`` directly, for the new bit as for every other register-file bit.
7. **TAP island stock.** The IDCODE takes the TAP island's only AO22. A later TAP change that needs an AND of two nets
   would have to use a NAND2 and an INV.
8. **Unloaded nets.** ``net1241``, ``spare_05_low_1`` and ``spare_05_low_3`` are left with a driver and no load. Sign-off's
   checks of this must be confirmed on the ECO's layout.

What was not run
----------------

- No layout, routing, extraction or timing of the change.
- No sign-off.
- No run of revision C's bench or the shift, BIST and reset simulations on a patched netlist.
- No simulation by the project's simulator.
- No proof between the patched netlist and revision C's synthesized netlist. That comparison is by random and biased
  simulation only.

Every timing delta above is an estimate.
