package sbs_pkg;

  // sizing
  parameter int STAGING_ENTRIES = 2;
  parameter int SCAN_CHAINS = 40;

  // topology
  parameter int LINKS = 4;
  parameter int VAULTS = 16;
  parameter int BANKS = 8;
  parameter int SLOTS = 256;
  parameter int TAGS = 32;
  parameter int MAX_FLITS = 4;

  // widths
  parameter int FLIT_BITS = 128;
  parameter int SIDE_BITS = 8;
  parameter int LINK_BITS = $clog2(LINKS);
  parameter int VAULT_BITS = $clog2(VAULTS);
  parameter int BANK_BITS = $clog2(BANKS);
  parameter int INDEX_BITS = $clog2(SLOTS);
  parameter int SLOT_BITS = BANK_BITS + INDEX_BITS;
  parameter int TAG_BITS = $clog2(TAGS);
  parameter int PORT_TAG_BITS = LINK_BITS + TAG_BITS;
  parameter int BEAT_BITS = $clog2(MAX_FLITS);

  // link FIFOs
  parameter int INGRESS_DEPTH = 16;
  parameter int EGRESS_DEPTH = 8;
  parameter int EGRESS_CREDIT_BITS = 5;

  // sideband bits, both directions
  parameter int SIDE_LAST = 0;
  parameter int SIDE_PARITY = 1;
  parameter int SIDE_ERROR = 2;

  // header flit address field
  parameter int ADDRESS_LSB = 32;
  parameter int ADDRESS_BITS = 32;

  // pointer word, in the 32-bit pointer SRAM
  parameter int POINTER_BITS = 32;
  parameter int POINTER_USED = SLOT_BITS + 1 + PORT_TAG_BITS + 1;

  // register map, byte addresses
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_VAULT_MAP = 16'h0004;
  parameter logic [15:0] REG_STATUS = 16'h0008;
  parameter logic [15:0] REG_TAG_LIMIT0 = 16'h0010;
  parameter logic [15:0] REG_RX_PARITY_ERRORS = 16'h0020;
  parameter logic [15:0] REG_RX_LENGTH_ERRORS = 16'h0024;
  parameter logic [15:0] REG_RSP_UNEXPECTED = 16'h0028;
  parameter logic [15:0] REG_POINTER_PARITY_ERRORS = 16'h002C;
  parameter logic [31:0] ID_VALUE = 32'h5B55_0001;
  parameter logic [4:0] VAULT_SHIFT_RESET = 5'd7;
  parameter logic [5:0] TAG_LIMIT_RESET = 6'd32;
  parameter int COUNTER_BITS = 16;

  // request path
  parameter int DEQUEUE_LANES = 4;

  // a vault queue this long goes first in its head's bank
  parameter int DEEP_FLITS = 8;

endpackage
