// Sizing shared by both levels
package sre_pkg;

  localparam int STREAMS_PER_PORT = 4;

  localparam int STREAM_COUNT = 4 * STREAMS_PER_PORT;
  localparam int STREAM_SLOTS = (STREAM_COUNT <= 16) ? 16 : (STREAM_COUNT <= 32) ? 32 : 64;
  localparam int STREAM_BITS = $clog2(STREAM_SLOTS);
  localparam int SLOTS_PER_PORT = STREAM_SLOTS / 4;
  localparam int CONTEXT_BITS = $clog2(STREAMS_PER_PORT);

  localparam int BITMAP_ROWS = 256 / STREAM_SLOTS;
  localparam int WINDOW_PACKETS = 64 * BITMAP_ROWS;
  localparam int HOST_SLOTS = 1024 / STREAM_SLOTS;
  localparam int HOST_SLOT_BITS = $clog2(HOST_SLOTS);

  // Running packet numbers are compared with the window base by signed difference
  localparam int NUMBER_BITS = 18;

  localparam int PAGE_COUNT = 32;
  localparam int PAGE_BITS = 5;
  localparam int WORD_ADDR_BITS = 11;

  localparam logic [1:0] DESC_LEADER = 2'd0;
  localparam logic [1:0] DESC_PAYLOAD = 2'd1;
  localparam logic [1:0] DESC_TRAILER = 2'd2;

endpackage
