package shofar_pkg;

  // record fields
  localparam int RECORD_BITS = 128;
  localparam int KEY_LSB = 0;
  localparam int OFFSET_LSB = 32;
  localparam int OFFSET_BITS = 14;
  localparam int MATE_LSB = 46;
  localparam int OWN_REVERSE_BIT = 78;
  localparam int MATE_REVERSE_BIT = 79;
  localparam int QUALITY_LSB = 80;
  localparam int INDEX_LSB = 96;

  // binning
  localparam int BUCKETS = 64;
  localparam int BUCKET_BITS = 6;
  localparam int SPLIT_POINTS = 63;
  localparam int BURST_RECORDS = 8;

  // sorting
  localparam int BUCKET_RECORDS = 512;
  localparam int MERGE_WAYS = 4;

  // duplicate table
  localparam int TABLE_SETS = 128;
  localparam int TABLE_WAYS = 4;
  localparam int TAG_BITS = 15;

  // ring register map
  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_PARAMS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h04;
  localparam logic [7:0] ADDRESS_REPLACEMENTS = 8'h05;
  localparam logic [7:0] ADDRESS_OVERSIZE = 8'h06;
  localparam logic [7:0] ADDRESS_DUPLICATES = 8'h07;
  localparam logic [7:0] ADDRESS_BUCKETS = 8'h08;
  localparam logic [7:0] ADDRESS_RECORDS = 8'h09;
  localparam logic [7:0] ADDRESS_SPLIT = 8'h40;
  localparam logic [31:0] IDENT_VALUE = 32'h5348_4D01;

  // ring status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;

endpackage
