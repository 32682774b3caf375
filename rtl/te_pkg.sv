// ============================================================================
// te_pkg.sv : Joigny-TE sizes, codes and unit interfaces
// ============================================================================

package te_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The derivatives set the comparator count and the FIFO depth in words
`ifdef TE_ADDR_COMPARATORS
  localparam int ADDR_COMPARATORS = `TE_ADDR_COMPARATORS;
`else
  localparam int ADDR_COMPARATORS = 16;
`endif
`ifdef TE_FIFO_WORDS
  localparam int FIFO_WORDS       = `TE_FIFO_WORDS;
`else
  localparam int FIFO_WORDS       = 1024;
`endif

  localparam int LANES            = 8;
  localparam int CONTEXT_BITS     = 37;
  localparam int QUEUE_BYTES      = 80;
  localparam int BUNDLE_BYTES     = 64;

  // One address copy, shadow gate and filter gate for every four comparators
  localparam int COMPARATOR_GROUPS = (ADDR_COMPARATORS + 3) / 4;

  // Two 128x64 macros to a 128-bit bank, word w in bank w mod FIFO_BANKS
  localparam int FIFO_ROWS        = 128;
  localparam int FIFO_BANKS       = FIFO_WORDS / FIFO_ROWS;
  localparam int BANK_BITS        = $clog2(FIFO_BANKS);
  localparam int ROW_BITS         = $clog2(FIFO_ROWS);

  // Byte pointer: byte in word, word, wrap bit
  localparam int BYTE_POINTER     = $clog2(FIFO_WORDS) + 5;
  localparam int FIFO_BYTES       = 16 * FIFO_WORDS;

  // Read in ID bits 11:8
  localparam logic [3:0] REVISION = 4'd2;

  // --------------------------------------------------------------------------
  // Packet headers
  // --------------------------------------------------------------------------
  localparam logic [7:0] HDR_ALIGN_END = 8'h80;
  localparam logic [7:0] HDR_OVERFLOW  = 8'h02;
  localparam logic [7:0] HDR_SYNC      = 8'h03;
  localparam logic [7:0] HDR_CONTEXT   = 8'h04;
  localparam logic [7:0] HDR_EXCEPTION = 8'h05;
  localparam logic [7:0] HDR_BLOCK     = 8'h10;
  localparam logic [7:0] HDR_TARGET    = 8'h20;
  localparam logic [7:0] HDR_TRACE_ON  = 8'h28;
  localparam logic [7:0] HDR_PAD       = 8'hFF;

  localparam int ALIGN_ZEROS    = 12;
  localparam int ALIGN_BYTES    = 13;
  localparam int SYNC_BYTES     = 22;
  localparam int CONTEXT_BYTES  = 6;

  // --------------------------------------------------------------------------
  // Register reset values
  // --------------------------------------------------------------------------
  localparam logic [3:0]  EL_FILTER_RESET    = 4'hF;
  localparam logic [15:0] SYNC_PERIOD_RESET  = 16'd1024;
  localparam logic [6:0]  ATB_ID_RESET       = 7'h10;
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'd64;

  // --------------------------------------------------------------------------
  // Configuration shadows, core_clk
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                               trace_en;
    logic [3:0]                         el_filter;
    logic [15:0]                        sync_period;
    logic [6:0]                         atb_id;
    logic [15:0]                        idle_timeout;
    logic [ADDR_COMPARATORS-1:0]        cmp_enable;
    logic [ADDR_COMPARATORS-1:0]        cmp_exclude;
    logic [ADDR_COMPARATORS-1:0][63:0]  cmp_low;
    logic [ADDR_COMPARATORS-1:0][63:0]  cmp_high;
  } te_config_t;

  // --------------------------------------------------------------------------
  // Filtered bundle, end of C7
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                     live;          // at least one live lane
    logic                     known;         // address known for this bundle
    logic                     enabled;       // trace enable as used by the filter
    logic                     restart;       // rt_restart bundle
    logic [2:0]               last_lane;     // index of the last live lane
    logic [LANES-1:0]         traced;
    logic [LANES-1:0]         discontinuity;
    logic [LANES-1:0]         size;          // live lanes only
    logic [1:0]               disc_count;
    logic                     exception;     // last live lane is an exception lane
    logic [5:0]               excode;
    logic                     isa;
    logic [CONTEXT_BITS-1:0]  context_value; // vmid, asid, el, ss, isa
    logic [63:0]              pc0;           // address of lane 0
    logic [63:0]              target0;
    logic [63:0]              target1;
  } te_bundle_t;

endpackage
