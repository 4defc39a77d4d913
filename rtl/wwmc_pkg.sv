// Shared sizes and field layouts of the stream memory column.
package wwmc_pkg;

  // SIZES
  localparam int WORD_BITS = 64;
  localparam int TILE_ADDR_BITS = 10;
  localparam int COL_ADDR_BITS = 13;
  localparam int BEAT_ADDR_BITS = 12;
  localparam int ROW_BITS = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_TILES = 8;
  localparam int NUM_ENGINES = 3;
  localparam int LOAD_FIFO_DEPTH = 12;
  localparam int STORE_FIFO_DEPTH = 8;
  localparam int ARRAY_BUFFER_WORDS = 4;
  localparam int XBAR_BUFFER_DEPTH = 4;
  localparam int SCAN_CHAINS = 17;  // 16 on clk and one on ring_clk, 2,228 shift cycles a load (run 027)

  // LATENCIES
  // fill_rsp follows fill_req at the tile's pins by exactly this many cycles
  localparam int FILL_LATENCY = 3;

  // ENGINES
  localparam int ENGINE_LOAD0 = 0;
  localparam int ENGINE_LOAD1 = 1;
  localparam int ENGINE_STORE = 2;

  localparam logic [1:0] SOURCE_LOAD0 = 2'd0;
  localparam logic [1:0] SOURCE_LOAD1 = 2'd1;
  localparam logic [1:0] SOURCE_STORE_PORT = 2'd2;

  // RING FRAME
  localparam int RING_ADDR_BITS = 6;
  localparam int RING_DATA_BITS = 32;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [2:0]  tile;
    logic [5:0]  addr;
    logic [31:0] data;
    logic        taken;
  } ring_frame_t;

  // TILE REGISTER MAP
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_BASE = 6'h01;
  localparam logic [5:0] REG_LEVEL0 = 6'h02;
  localparam logic [5:0] REG_LEVEL1 = 6'h03;
  localparam logic [5:0] REG_LEVEL2 = 6'h04;
  localparam logic [5:0] REG_STATUS = 6'h05;
  localparam logic [5:0] REG_ISSUED = 6'h06;
  localparam logic [5:0] REG_TILE_INFO = 6'h18;
  localparam logic [5:0] REG_APPLIED = 6'h19;
  localparam logic [5:0] REG_RING_STATUS = 6'h1a;
  localparam logic [5:0] REG_SCRATCH = 6'h1f;

  // COLUMN REGISTER MAP
  localparam logic [5:0] COL_REG_SCRATCH = 6'h00;
  localparam logic [5:0] COL_REG_APPLIED = 6'h01;
  localparam logic [5:0] COL_REG_RING_STATUS = 6'h02;
  localparam logic [5:0] COL_REG_NET_CTRL = 6'h03;
  localparam logic [5:0] COL_REG_NET_COUNT = 6'h04;
  localparam logic [5:0] COL_REG_ID = 6'h05;
  localparam logic [31:0] COLUMN_ID = 32'h5757_4d43;

  // ENGINE CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic        indirect;
    logic [1:0]  source;
    logic [1:0]  scale;
    logic        feeds_engine;
    logic [12:0] base;
    logic [15:0] count0;
    logic [15:0] count1;
    logic [15:0] count2;
    logic [15:0] stride0;
    logic [15:0] stride1;
    logic [15:0] stride2;
  } engine_cfg_t;

endpackage
