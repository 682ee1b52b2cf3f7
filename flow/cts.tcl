# Before the clock tree: clock wire estimates and the register files' clock pins

# The platform estimates clock wires at 51 ohm/um, close to M1. The trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Cells that only hold repair may use (the 900 MHz grade's delay cells) stay out of the tree, whose skew and slew
# the buffers set; post_cts.tcl frees them for repair
if {[info exists ::env(HOLD_ONLY_CELLS)]} {
    foreach cell $::env(HOLD_ONLY_CELLS) {
        set_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
    }
}

# The tree builder would give the register files a macro tree of their own and balance it apart from the
# registers. Their clock pins come off here, and post_cts.tcl clocks them from a branch of their own at a designed
# offset ahead of the registers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin has no clock"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] register file clock pins taken off for the tree"

# Every output port gets a buffer of its own. Scan stitching hands some scan_out ports the QN net of a chain's
# last flop, which also feeds logic, so those ports arrive without one.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    incr buffered
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$buffered"]
    set port_net [odb::dbNet_create $block "port_buffer_${buffered}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net

    # The net behind the new buffer may still carry the port's name, which a reader of the DEF would take for the port
    if {[$net getName] eq $name} {
        $net rename "port_buffer_${buffered}_in"
    }
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: output port $name given a buffer"
}
global_connect
