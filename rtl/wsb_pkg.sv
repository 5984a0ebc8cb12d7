// Field layouts, status codes and sizes shared by the core units.
package wsb_pkg;

  // SIZES
  localparam int ZONES = 256;
  localparam int BANK_SLOTS = 512;
  localparam int WINDOW_ENTRIES = 32;
  localparam int ZONE_CAP = 31;                   // outstanding commands per zone
  localparam int INIT_WORDS = 512;                // memory words cleared or filled after reset

  // RESET VALUES OF THE GLOBAL REGISTERS
  localparam logic [16:0] CAPACITY_RESET = 17'd65536;
  localparam logic [9:0] TRACK_RESET = 10'd256;

  // PACKET TYPES AND CONFIGURATION OPCODES
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  localparam logic [2:0] OP_SET_CAPACITY = 3'd0;
  localparam logic [2:0] OP_SET_TRACK = 3'd1;
  localparam logic [2:0] OP_ZONE_RESET = 3'd2;
  localparam logic [2:0] OP_ZONE_FINISH = 3'd3;

  // RESPONSE STATUS
  localparam logic [3:0] STATUS_ADMITTED = 4'd0;
  localparam logic [3:0] STATUS_EARLY = 4'd1;
  localparam logic [3:0] STATUS_REJ_STATE = 4'd2;
  localparam logic [3:0] STATUS_REJ_POINTER = 4'd3;
  localparam logic [3:0] STATUS_REJ_BOUNDARY = 4'd4;
  localparam logic [3:0] STATUS_REJ_EARLY_BUSY = 4'd5;
  localparam logic [3:0] STATUS_REJ_HAZARD = 4'd6;
  localparam logic [3:0] STATUS_CFG_DONE = 4'd8;
  localparam logic [3:0] STATUS_CFG_BUSY = 4'd9;
  localparam logic [3:0] STATUS_INVALID = 4'd15;

  // HOST DESCRIPTOR
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  zone;
    logic [15:0] offset;
    logic [5:0]  len_m1;
    logic [19:0] page;
    logic [7:0]  tag;
    logic [3:0]  reserved;
  } descriptor_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  zone;
    logic [2:0]  opcode;
    logic [16:0] value;
    logic [21:0] ignored;
    logic [7:0]  tag;
    logic [3:0]  reserved;
  } config_packet_t;

  // HOST RESPONSE
  typedef struct packed {
    logic [7:0] tag;
    logic [3:0] status;
    logic [9:0] slot;
    logic [9:0] reserved;
  } response_t;

  // FORMATTER COMMAND AND CHECK RESULT
  typedef struct packed {
    logic [7:0]  zone;
    logic [15:0] offset;
    logic [5:0]  len_m1;
    logic [19:0] page;
    logic [9:0]  slot;
    logic        rewrite;
    logic [2:0]  reserved;
  } command_t;

  typedef struct packed {
    logic [9:0]  slot;
    logic        last;
    logic        all_pass;
    logic        half;
    logic [31:0] mask;
    logic        rewrite;
    logic [1:0]  reserved;
  } check_result_t;

  // MEMORY WORDS
  typedef struct packed {
    logic [1:0]  spare;
    logic        closed;
    logic [16:0] write_pointer;
    logic        tail_valid;
    logic [9:0]  tail;
    logic        early_valid;
    logic [9:0]  early_slot;
    logic [15:0] early_offset;
    logic [5:0]  early_len_m1;
  } zone_entry_t;

  typedef struct packed {
    logic [1:0]  spare;
    logic [7:0]  zone;
    logic [15:0] offset;
    logic [5:0]  len_m1;
  } desc_word_t;

  typedef struct packed {
    logic        spare;
    logic [19:0] page;
    logic [9:0]  next;
    logic        next_valid;
  } link_word_t;

  // Write mask of the next-slot field, used when an admit links behind the old tail.
  localparam logic [31:0] LINK_NEXT_MASK = 32'h0000_07ff;

endpackage
