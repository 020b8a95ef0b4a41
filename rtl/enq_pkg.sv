package enq_pkg;

  // line and element format
  localparam int LANES     = 4;
  localparam int ELEM_BITS = 128;
  localparam int LINE_BITS = LANES * ELEM_BITS;
  localparam int PORTS     = 16;
  localparam int PORT_BITS = 4;
  localparam int QID_BITS  = 8;
  localparam int TYPE_LSB  = 8;

  // queues, slices and banks
  localparam int QUEUES       = 256;
  localparam int SLICES       = 8;
  localparam int SLICE_QUEUES = 32;
  localparam int QUEUE_SLOTS  = 32;
  localparam int BANKS        = 4;
  localparam int BANK_WORDS   = 256;

  // slice input queue and backpressure
  localparam int INQ_DEPTH      = 7;
  localparam int HOLD_THRESHOLD = 4;

  // drain credit loop between slice and top drain buffer
  localparam int DRAIN_CREDITS = 8;

  // scan chains at the top: one per slice, one top clk_q, one top clk_f
  localparam int SCAN_CHAINS = 10;

endpackage
