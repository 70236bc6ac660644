// ============================================================================
// cqf_pkg.sv : shared sizes and word formats
// ============================================================================

package cqf_pkg;

  // Engine sizes
  localparam int PORTS        = 8;
  localparam int BINS         = 3;
  localparam int BANKS        = 8;
  localparam int BANK_CELLS   = 256;
  localparam int CELLS        = BANKS * BANK_CELLS;
  localparam int CELL_ADDR_W  = 11;
  localparam int CELL_BITS    = 512;
  localparam int WORD_BITS    = 64;
  localparam int CELL_WORDS   = CELL_BITS / WORD_BITS;
  localparam int MAX_FRAME_CELLS = 24;

  // Queue identifiers: 24 bins (port * 3 + bin) and the discard chain
  localparam int QUEUES       = PORTS * BINS;
  localparam int DISCARD_Q    = QUEUES;

  // Receive boundary shift in ns. A frame takes the cyc_rx_bin pin 4.8 to
  // 5.9 ns after its SOF is sampled, and the pin follows the shifted boundary
  // by 2.2 to 3.3 ns, so frames within -0.7 to +1.5 ns of a boundary may go
  // to either cycle.
  localparam int RX_LATENCY_NS = 3;

  // Dequeue credits per port after reset
  localparam int DEQ_CREDITS  = 4;

  // Scan chains per partition: core, rx, tx, ring
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int SCAN_CORE    = 0;
  localparam int SCAN_RX      = 1;
  localparam int SCAN_TX      = 2;
  localparam int SCAN_RING    = 3;

  // Scan chains at the top: 32 from the partitions, two core and one ring
  localparam int TOP_OWN_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = PORTS * PORT_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // MAC control word
  localparam int CTRL_SOF     = 0;
  localparam int CTRL_EOF     = 1;
  localparam int CTRL_ERR     = 2;
  localparam int CTRL_LAST_LO = 3;
  localparam int CTRL_LAST_HI = 5;

  // Link entry: {next, last, bytes}, 18 bits used of a 32-bit half word
  typedef struct packed {
    logic [CELL_ADDR_W-1:0] next;
    logic                   last;
    logic [5:0]             bytes;
  } link_entry_t;

  // Ring packet header
  localparam int RING_WORDS   = 4;
  localparam int RING_HOP_HI  = 15;
  localparam int RING_HOP_LO  = 12;
  localparam int RING_WRITE   = 11;
  localparam int RING_RESP    = 10;
  localparam int RING_ST_HI   = 9;
  localparam int RING_ST_LO   = 8;

  localparam logic [1:0] RING_OK       = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_BAD_ADDR = 2'd2;

endpackage
