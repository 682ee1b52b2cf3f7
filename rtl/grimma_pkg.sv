// Shared types of the lock pipeline

package grimma_pkg;

    localparam logic [3:0] OPCODE_WRITE = 4'h1;
    localparam logic [3:0] OPCODE_LOCK = 4'h2;

    typedef enum logic [2:0] {
        KIND_NONE     = 3'd0,
        KIND_REQUEST  = 3'd1,
        KIND_RELEASE  = 3'd2,
        KIND_RESPONSE = 3'd3,
        KIND_WAKE     = 3'd4
    } kind_t;

    // One operation as it enters the pipeline. Responses carry their tag low bits in tag[14:0].
    typedef struct packed {
        kind_t       kind;
        logic [6:0]  set;
        logic [30:0] tag;
        logic [2:0]  slice;
        logic [2:0]  host;
        logic [3:0]  opcode;
        logic [15:0] transaction;
        logic [7:0]  sharers;
        logic [5:0]  entry_index;
        logic        protocol_error;
        logic        parity_error;
        logic        from_replay;
        logic [1:0]  replay_slot;
    } operation_t;

    // Lock-table entry, bit 0 first in the word
    typedef struct packed {
        logic        parity;
        logic        tail_parity;
        logic        list_valid;
        logic [7:0]  pending;
        logic [8:0]  tail;
        logic [8:0]  head;
        logic [2:0]  holder;
        logic        holder_valid;
        logic [30:0] tag;
    } entry_t;

    // Wait-list node
    typedef struct packed {
        logic        parity;
        logic [15:0] transaction;
        logic [3:0]  opcode;
        logic [30:0] tag;
        logic [2:0]  host;
        logic [8:0]  next;
    } node_t;

    // Request fields kept while a request waits for a replay
    typedef struct packed {
        logic [6:0]  set;
        logic [30:0] tag;
        logic [2:0]  slice;
        logic [2:0]  host;
        logic [3:0]  opcode;
        logic [15:0] transaction;
        logic [7:0]  sharers;
    } request_t;

endpackage
