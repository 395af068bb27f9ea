// Nampa-MRB shared definitions
package mrb_pkg;

  // buffer geometry
  localparam int NUM_BANKS = 8;
  localparam int NUM_PORTS = 8;
  localparam int BANK_BITS = 3;
  localparam int INDEX_BITS = 8;
  localparam int CELLS_PER_BANK = 256;
  localparam int POINTER_BITS = BANK_BITS + INDEX_BITS;
  localparam int TOTAL_CELLS = NUM_BANKS * CELLS_PER_BANK;
  localparam int LENGTH_BITS = 12;
  localparam int CELL_BITS = 128;
  localparam int BYTES_BITS = 4;
  localparam int LINK_WORD_BITS = 64;
  localparam int LINK_ADDRESS_BITS = 7;
  localparam int HEAD_ADDRESS_BITS = 6;
  localparam int CREDIT_BITS = 5;
  localparam int COUNTER_BITS = 32;

  // link entry: parity, byte count, end of packet, next pointer
  typedef struct packed {
    logic [14:0] unused;
    logic parity;
    logic [BYTES_BITS-1:0] bytes;
    logic eop;
    logic [POINTER_BITS-1:0] next;
  } link_entry_t;

  // register addresses (word addresses on reg_addr)
  localparam logic [11:0] ADDR_CONFIG = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_DIAG = 12'h002;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h004;
  localparam logic [11:0] ADDR_PARITY_COUNT = 12'h005;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h008;
  localparam logic [11:0] ADDR_PORT_COUNTERS = 12'h010;
  localparam logic [11:0] ADDR_GROUP = 12'h100;
  localparam logic [11:0] ADDR_RETAINED = 12'h200;

  // even parity over next pointer, end of packet and byte count
  function automatic logic link_parity(logic [POINTER_BITS-1:0] next, logic eop, logic [BYTES_BITS-1:0] bytes);
    link_parity = ^{next, eop, bytes};
  endfunction

endpackage
