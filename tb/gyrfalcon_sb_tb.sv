module gyrfalcon_sb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int SLICES = 8;
  localparam int WARPS = 8;
  localparam int LANES = SLICES * WARPS;
  localparam int PORTS = 4;
  localparam int HISTORY_CYCLES = 16384;
  localparam int KINDS = 5;              // intake stalls, alloc stalls, return errors, rule errors, clear high

  // INTERFACE FIGURES
  localparam int ISSUE_DELAY = 4;        // issue transfer to its report while nothing holds the allocation stage
  localparam int ALLOC_FREE = 5;         // alloc_ready is 0 below this many free tokens

  localparam int K_INTAKE = 0;
  localparam int K_ALLOC = 1;
  localparam int K_RET = 2;
  localparam int K_RULE = 3;
  localparam int K_HIGH = 4;

  // CHECK WINDOWS
  // The specification leaves these figures open, so they are set wide enough for any
  // pipeline that the interface allows.
  localparam int RESET_ACT = 4;          // cycles for an asserted core reset to reach the outputs
  localparam int SWEEP_MIN = 64;
  localparam int SWEEP_MAX = 88;
  localparam int INTAKE_GRACE = 8;       // cycles for intake_ready to recover once the read stage is idle
  localparam int ALLOC_MARGIN = 8;       // free tokens that must keep alloc_ready high
  localparam int DRAIN_CYCLES = 64;      // draining time once no allocation write competes for the ports
  localparam int DRAIN_MARGIN = 6;       // pins to table ports, for returns and allocation writes alike
  localparam int SETTLE_CYCLES = 24;     // quiet cycles after a return before every token is free again
  localparam int CTRL_WINDOW = 16;       // core cycles either side of a control change or reset edge
  localparam int COUNT_LAG = 12;         // event at the pins to counter
  localparam int STATUS_LAG = 24;
  localparam real IN_RESET_NS = 12.0;
  localparam real OUT_OF_RESET_NS = 40.0;
  localparam int SNAP_WAIT = 60;         // hclk cycles a snapshot may hold the bus

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;

  localparam int PH_START = 0;
  localparam int PH_RESET = 1;
  localparam int PH_LIVE = 2;

  localparam int RESP_AUTO = 0;
  localparam int RESP_OKAY = 1;
  localparam int RESP_ERROR = 2;
  localparam int RESP_ANY = 3;

  localparam int AHB_NORMAL = 0;
  localparam int AHB_SNAPSHOT = 1;
  localparam int AHB_NO_SEL = 2;
  localparam int AHB_IDLE = 3;
  localparam int AHB_BUSY = 4;
  localparam int AHB_WAIT = 5;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0] intake_valid = '0;
  logic [23:0] intake_warp = '0;
  logic [23:0] intake_src_valid = '0;
  logic [191:0] intake_src = '0;
  logic [7:0] intake_dst_valid = '0;
  logic [63:0] intake_dst = '0;
  logic [15:0] intake_dst_size = '0;
  logic [7:0] intake_long = '0;
  logic [7:0] intake_ready;

  logic [7:0] alloc_valid = '0;
  logic [23:0] alloc_warp = '0;
  logic [7:0] alloc_ready;
  logic [7:0] alloc_token_valid;
  logic [55:0] alloc_token;
  logic [7:0] issue_done_valid;
  logic [23:0] issue_done_warp;

  logic [3:0] ret_valid = '0;
  logic [11:0] ret_slice = '0;
  logic [27:0] ret_token = '0;

  logic [63:0] warp_ready;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic hready_block = 1'b0;             // another slave holds the bus

  logic scan_mode = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  // PINS
  // The engines run in class methods, whose writes do not wake the design's combinational
  // logic, so every input is copied to its pin by a module process.
  logic [7:0] pin_intake_valid = '0;
  logic [23:0] pin_intake_warp = '0;
  logic [23:0] pin_intake_src_valid = '0;
  logic [191:0] pin_intake_src = '0;
  logic [7:0] pin_intake_dst_valid = '0;
  logic [63:0] pin_intake_dst = '0;
  logic [15:0] pin_intake_dst_size = '0;
  logic [7:0] pin_intake_long = '0;
  logic [7:0] pin_alloc_valid = '0;
  logic [23:0] pin_alloc_warp = '0;
  logic [3:0] pin_ret_valid = '0;
  logic [11:0] pin_ret_slice = '0;
  logic [27:0] pin_ret_token = '0;
  logic pin_ahb_hsel = '0;
  logic [11:0] pin_ahb_haddr = '0;
  logic [1:0] pin_ahb_htrans = '0;
  logic pin_ahb_hwrite = '0;
  logic [2:0] pin_ahb_hsize = '0;
  logic [2:0] pin_ahb_hburst = '0;
  logic [3:0] pin_ahb_hprot = '0;
  logic [31:0] pin_ahb_hwdata = '0;
  logic pin_ahb_hready = '0;
  logic pin_hresetn = 1'b0;

  gyrfalcon_sb dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .intake_valid      (pin_intake_valid),
    .intake_warp       (pin_intake_warp),
    .intake_src_valid  (pin_intake_src_valid),
    .intake_src        (pin_intake_src),
    .intake_dst_valid  (pin_intake_dst_valid),
    .intake_dst        (pin_intake_dst),
    .intake_dst_size   (pin_intake_dst_size),
    .intake_long       (pin_intake_long),
    .intake_ready      (intake_ready),
    .alloc_valid       (pin_alloc_valid),
    .alloc_warp        (pin_alloc_warp),
    .alloc_ready       (alloc_ready),
    .alloc_token_valid (alloc_token_valid),
    .alloc_token       (alloc_token),
    .issue_done_valid  (issue_done_valid),
    .issue_done_warp   (issue_done_warp),
    .ret_valid         (pin_ret_valid),
    .ret_slice         (pin_ret_slice),
    .ret_token         (pin_ret_token),
    .warp_ready        (warp_ready),
    .hclk              (hclk),
    .hresetn           (pin_hresetn),
    .ahb_hsel          (pin_ahb_hsel),
    .ahb_haddr         (pin_ahb_haddr),
    .ahb_htrans        (pin_ahb_htrans),
    .ahb_hwrite        (pin_ahb_hwrite),
    .ahb_hsize         (pin_ahb_hsize),
    .ahb_hburst        (pin_ahb_hburst),
    .ahb_hprot         (pin_ahb_hprot),
    .ahb_hwdata        (pin_ahb_hwdata),
    .ahb_hready        (pin_ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RECORDS
  class Instr;
    static int next_id = 1;
    int id;
    int slice;
    int warp;
    logic [2:0] src_valid;
    logic [23:0] src;
    logic dst_valid;
    logic [7:0] dst;
    logic [1:0] dst_size;
    logic [1:0] size_code;               // as driven, 3 stands for 2
    logic is_long;
    logic [255:0] named;
    logic [255:0] group;
    int reads;
    int at;                              // earliest offer cycle
    bit violate;                         // offered against rule 1
    bit dropped;
    int intake_cycle;
    int ready_at;
    int issue_cycle;
    int token;
    int token_cycle;
    int return_cycle;
    int latency;                         // 0 draws one at random
    bit hold;                            // the memory model waits for a release
    bit released;
    bit paired;                          // offered in the cycle that its warp issues
    bit stripped;                        // a newer allocation took registers out of its clears
    int row;                             // wake-matrix row
    Instr deps[$];

    function new();
      id = 0;
      slice = 0;
      warp = 0;
      src_valid = '0;
      src = '0;
      dst_valid = 1'b0;
      dst = '0;
      dst_size = '0;
      size_code = '0;
      is_long = 1'b0;
      named = '0;
      group = '0;
      reads = 1;
      at = 0;
      violate = 0;
      dropped = 0;
      intake_cycle = -1;
      ready_at = 0;
      issue_cycle = -1;
      token = -1;
      token_cycle = -1;
      return_cycle = -1;
      latency = 0;
      hold = 0;
      released = 0;
      paired = 0;
      stripped = 0;
      row = -1;
    endfunction

    static function logic [255:0] mask_of(logic [7:0] first, logic [1:0] size);
      logic [255:0] mask;
      int n;
      int base;
      mask = '0;
      n = (size == 2'd0) ? 1 : (size == 2'd1) ? 2 : 4;
      base = int'(first) & ~(n - 1);
      for (int k = 0; k < n; k++) mask[base + k] = 1'b1;
      return mask;
    endfunction

    // Read cycles: the most words that the named registers hold in one bank.
    static function int cycles_of(logic [255:0] regs);
      int most;
      most = 1;
      for (int b = 0; b < 4; b++) begin
        int words;
        words = 0;
        for (int hi = 0; hi < 8; hi++) begin
          bit any;
          any = 0;
          for (int lane = 0; lane < 8; lane++) begin
            if (regs[hi * 32 + lane * 4 + b]) any = 1;
          end
          if (any) words++;
        end
        if (words > most) most = words;
      end
      return most;
    endfunction

    function void finish();
      named = '0;
      group = '0;
      for (int k = 0; k < 3; k++) begin
        if (src_valid[k]) named[src[8*k +: 8]] = 1'b1;
      end
      if (dst_valid) begin
        group = mask_of(dst, dst_size);
        named = named | group;
      end
      reads = cycles_of(named);
    endfunction

    function void set(int s, int w, bit long_op, int first, int size, int src0, int src1, int src2);
      id = next_id++;
      slice = s;
      warp = w;
      is_long = long_op;
      if (first >= 0) begin
        dst_valid = 1'b1;
        dst = first[7:0];
        dst_size = size[1:0];
        size_code = size[1:0];
      end
      if (src0 >= 0) begin
        src_valid[0] = 1'b1;
        src[7:0] = src0[7:0];
      end
      if (src1 >= 0) begin
        src_valid[1] = 1'b1;
        src[15:8] = src1[7:0];
      end
      if (src2 >= 0) begin
        src_valid[2] = 1'b1;
        src[23:16] = src2[7:0];
      end
      finish();
    endfunction
  endclass

  class IssueRequest;
    int warp;
    int at;
    bit force_issue;
    bit unhold;
    int issue_cycle;
    int give_up;                         // withdraw after this many refused cycles, 0 never
    bit is_auto;
    Instr head;                          // null for a warp with no head in a row

    function new();
      is_auto = 0;
      head = null;
      warp = 0;
      at = 0;
      force_issue = 0;
      unhold = 0;
      issue_cycle = -1;
      give_up = 0;
    endfunction
  endclass

  class ReturnEntry;
    int due;
    int slice;
    int token;
    int port;
    int order;

    function new();
      due = 0;
      slice = 0;
      token = 0;
      port = -1;
      order = 0;
    endfunction
  endclass

  class AhbTransfer;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int kind;
    int expect_resp;
    logic [2:0] hsize;
    logic [2:0] hburst;
    logic [3:0] hprot;
    bit core_reset_in_data;              // assert core_rst_n when the data phase starts
    int core_reset_hcycles;              // that many hclk cycles into the data phase
    bit bus_reset_in_data;               // assert hresetn when the data phase starts
    bit done;
    bit aborted;
    bit error;
    logic [31:0] rdata;
    bit sequential;                      // SEQ instead of NONSEQ
    int waits;
    int min_wait;
    int max_wait;
    bit err_first;
    int request_cycle;
    int answer_cycle;
    real address_ns;
    real done_ns;
    int set_index;

    function new();
      write = 0;
      addr = '0;
      wdata = '0;
      kind = AHB_NORMAL;
      expect_resp = RESP_AUTO;
      hsize = 3'd2;
      hburst = 3'd0;
      hprot = 4'd3;
      core_reset_in_data = 0;
      core_reset_hcycles = 0;
      bus_reset_in_data = 0;
      done = 0;
      aborted = 0;
      error = 0;
      rdata = '0;
      sequential = 0;
      waits = 0;
      min_wait = 0;
      max_wait = 0;
      err_first = 0;
      request_cycle = 0;
      answer_cycle = 0;
      address_ns = 0.0;
      done_ns = 0.0;
      set_index = 0;
    endfunction
  endclass

  class HeldSet;
    int request_cycle;
    int answer_cycle;
    bit zero;                            // made by a core reset
    bit resolved;
    bit unknown;                         // abandoned, contents not known
    longint lo[SLICES*KINDS];
    longint hi[SLICES*KINDS];
    bit seen[SLICES*KINDS];
    logic [31:0] seen_value[SLICES*KINDS];

    function new();
      request_cycle = 0;
      answer_cycle = 0;
      zero = 0;
      resolved = 0;
      unknown = 0;
      foreach (lo[k]) begin
        lo[k] = 0;
        hi[k] = 0;
        seen[k] = 0;
        seen_value[k] = '0;
      end
    endfunction
  endclass

  class HeldRead;
    int snap;
    int slice;
    int kind;
    logic [31:0] value;

    function new();
      snap = 0;
      slice = 0;
      kind = 0;
      value = '0;
    endfunction
  endclass

  class StatusRead;
    int read_cycle;
    logic [31:0] value;

    function new();
      read_cycle = 0;
      value = '0;
    endfunction
  endclass

  // RUN CONTROL
  string test_name;
  int seed;
  int trace_slice;
  int max_errors;
  real core_period;
  real hclk_period;
  int errors;
  int tokens;
  bit tokens_known;                      // TOKENS as the first PARAMS read gave it
  int cycle;
  int hcycle;
  event cycle_done;
  event hcycle_done;
  event core_reset_kick;
  bit release_now;

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // REPORTING
  task automatic fail(string message);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL cycle %0d hcycle %0d: %s", cycle, hcycle, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // CORE MODEL STATE
  int phase;
  int reset_cycle;
  int release_cycle;
  bit release_request;
  bit intake_live[SLICES];
  bit alloc_live[SLICES];
  bit late_reported[SLICES];

  Instr tracked[LANES][$];
  Instr longs[LANES][$];
  Instr owner[SLICES][128];
  int last_issue[LANES];
  bit hold_warp[LANES];
  bit skip_ready[LANES];
  int read_free[SLICES];
  int backlog_end[SLICES];
  IssueRequest report_q[SLICES][$];      // accepted issues, oldest first, until issue_done_valid
  int issue_open[LANES];                 // accepted issues of the warp not yet reported
  Instr token_instr[SLICES][$];          // long issues still without a token, oldest first
  Instr recent_back[SLICES][$];          // returned in the last few cycles
  int return_times[SLICES][$];
  int last_long_issue[SLICES];
  logic [7:0] recent_reg[LANES][$];
  int outstanding[SLICES];
  int kept_count[LANES];                 // instructions placed in rows since the core reset
  int last_return[SLICES];
  bit covered[SLICES][16][128];          // row and token pairs held as a row's last wait

  // draining tokens that no clear can have reached
  bit full_alloc_now[SLICES];
  int full_run_start[SLICES];
  Instr drain_list[SLICES][$];
  int floor_at[SLICES][HISTORY_CYCLES];

  // scheduler
  Instr offer_q[SLICES][$];
  Instr offering[SLICES];
  bit offer_held[SLICES];
  IssueRequest issue_q[SLICES][$];
  IssueRequest issuing[SLICES];
  int issue_refused[SLICES];
  bit auto_intake[SLICES];
  bit auto_issue[SLICES];
  logic [7:0] auto_warps[SLICES];
  int long_share[SLICES];                // percent of long instructions
  int hold_share[SLICES];                // percent of returns that wait for a release
  int fixed_latency[SLICES];             // 0 draws a return latency
  int rise_cycle[SLICES];

  // generator settings
  int long_percent;
  int dep_percent;
  int recent_percent;
  int conflict_percent;
  int gap_percent;
  int withdraw_percent;
  int short_latency_percent;
  int latency_min;
  int latency_max;

  // memory model
  ReturnEntry memory_returns[$];
  ReturnEntry directed_returns[$];
  int return_order;

  // sampled outputs
  logic [7:0] seen_intake_ready;
  logic [7:0] seen_alloc_ready;
  logic [7:0] seen_token_valid;
  logic [55:0] seen_token;
  logic [7:0] seen_done_valid;
  logic [23:0] seen_done_warp;
  logic [63:0] seen_warp_ready;
  bit expect_ready[LANES];

  // per-cycle facts
  bit return_error_now[SLICES];
  bit rule_error_now[SLICES];
  int drains_now[SLICES];

  // figures
  int window_from;
  int window_to;
  longint window_lookups;
  longint window_returns;
  int intake_low_run[SLICES];
  int intake_low_seen[16];
  int alloc_low_seen[16];
  int alloc_low_run[SLICES];

  // COUNTER MODEL STATE
  bit control_enable;
  bit control_clear;
  bit enable_at[HISTORY_CYCLES];
  bit clear_at[HISTORY_CYCLES];
  bit reset_at[HISTORY_CYCLES];
  byte events[SLICES*KINDS][HISTORY_CYCLES];
  longint count_lo[SLICES*KINDS];
  longint count_hi[SLICES*KINDS];
  longint count_lo_at[SLICES*KINDS][HISTORY_CYCLES];
  longint count_hi_at[SLICES*KINDS][HISTORY_CYCLES];
  longint deferred_hi[SLICES*KINDS];     // returns while counting was off, still able to raise a mark
  bit sticky_lo[2];
  bit sticky_hi[2];
  bit sticky_lo_at[2][HISTORY_CYCLES];
  bit sticky_hi_at[2][HISTORY_CYCLES];
  int proc_cycle;

  HeldSet held_sets[$];
  int current_set;
  HeldRead held_reads[$];
  StatusRead status_reads[$];

  // core reset history for the AHB side
  real rst_assert_ns[$];
  real rst_release_ns[$];

  // AHB ENGINE STATE
  AhbTransfer ahb_q[$];
  AhbTransfer address_phase;
  AhbTransfer data_phase;
  int address_cycles;
  bit hresetn_next;
  int bus_reset_cycle;

  // UTILITIES
  function automatic Instr make_instr(int s, int w, bit is_long, int dst, int size,
                                      int src0 = -1, int src1 = -1, int src2 = -1);
    Instr i;
    i = new();
    i.set(s, w, is_long, dst, size, src0, src1, src2);
    return i;
  endfunction

  function automatic logic [255:0] pending_mask(int lane);
    logic [255:0] mask;
    mask = '0;
    foreach (longs[lane][k]) begin
      if (longs[lane][k].return_cycle < 0) mask = mask | longs[lane][k].group;
    end
    return mask;
  endfunction

  // The head's own ready bit as the slice forms it, shown at the pins in cycle c.
  function automatic bit head_ready(int lane, int c);
    Instr h;
    if (tracked[lane].size() == 0) return 0;
    h = tracked[lane][0];
    if (c < h.ready_at) return 0;
    foreach (h.deps[k]) begin
      if (h.deps[k].return_cycle < 0) return 0;
      if (c < h.deps[k].return_cycle + 4) return 0;
    end
    return 1;
  endfunction

  // The top holds the bit at 0 from the cycle after an issue until the issue is reported.
  function automatic bit expected_ready(int lane, int c);
    if (issue_open[lane] != 0) return 0;
    return head_ready(lane, c);
  endfunction

  // Rule 1 counts an issued instruction until its report.
  function automatic int in_tracker(int lane);
    return tracked[lane].size() + issue_open[lane];
  endfunction

  function automatic bit slice_idle(int s);
    if (offering[s] != null || offer_q[s].size() != 0) return 0;
    if (issuing[s] != null || issue_q[s].size() != 0) return 0;
    if (report_q[s].size() != 0) return 0;
    for (int w = 0; w < WARPS; w++) begin
      if (tracked[s*WARPS + w].size() != 0) return 0;
    end
    return 1;
  endfunction

  // Allocation writes beat clears at the table ports, so a returned token counts as draining
  // until DRAIN_CYCLES after both its return and the last long issue of its slice.
  function automatic int drain_start(int s, int returned);
    return (returned > last_long_issue[s] + 4) ? returned : last_long_issue[s] + 4;
  endfunction

  // Tokens that cannot be free at the slice in cycle c - 2, from which alloc_ready of cycle c is formed:
  // those of issues up to c - 5 that had not come back before c - 4.
  function automatic int count_held_lower(int s, int c);
    int held;
    held = 0;
    for (int t = 0; t < 128; t++) begin
      if (owner[s][t] != null && owner[s][t].issue_cycle <= c - 5) held++;
    end
    foreach (recent_back[s][k]) begin
      if (recent_back[s][k].issue_cycle <= c - 5 && recent_back[s][k].return_cycle >= c - 4) held++;
    end
    return held;
  endfunction

  function automatic int count_free_upper(int s, int c);
    int busy;
    busy = outstanding[s] + token_instr[s].size();
    foreach (return_times[s][k]) begin
      if (drain_start(s, return_times[s][k]) > c - DRAIN_CYCLES) busy++;
    end
    return tokens - busy;
  endfunction

  // GENERATOR
  function automatic logic [7:0] pick_in_word(int hi, logic [255:0] avoid, output bit ok);
    logic [7:0] r;
    ok = 0;
    r = '0;
    for (int tries = 0; tries < 8; tries++) begin
      r = 8'(hi * 32 + draw(0, 31));
      if (!avoid[r]) begin
        ok = 1;
        return r;
      end
    end
    return r;
  endfunction

  function automatic Instr generate_instr(int s, int w);
    Instr i;
    int lane;
    logic [255:0] pend;
    logic [255:0] avoid;
    int hi;
    int dep_reg;
    bit conflict;
    int nsrc;
    bit ok;
    lane = s * WARPS + w;
    pend = pending_mask(lane);
    i = new();
    i.set(s, w, 0, -1, 0, -1, -1, -1);
    i.is_long = chance(long_share[s]);
    dep_reg = -1;
    hi = draw(0, 7);
    if (pend != '0 && chance(dep_percent)) begin
      for (int tries = 0; tries < 32 && dep_reg < 0; tries++) begin
        int r;
        r = draw(0, 255);
        if (pend[r]) dep_reg = r;
      end
      if (dep_reg >= 0) hi = dep_reg / 32;
    end else if (recent_reg[lane].size() != 0 && chance(recent_percent)) begin
      dep_reg = recent_reg[lane][draw(0, recent_reg[lane].size() - 1)];
      hi = dep_reg / 32;
      if (pend[dep_reg]) dep_reg = -1;
    end
    conflict = chance(conflict_percent);
    avoid = pend;

    // destination group
    if (chance(85) || i.is_long) begin
      int size;
      logic [7:0] d;
      size = draw(0, 2);
      d = pick_in_word(hi, avoid, ok);
      if (ok && (Instr::mask_of(d, size[1:0]) & avoid) == '0) begin
        i.dst_valid = 1'b1;
        i.dst = d;
        i.dst_size = size[1:0];
        i.size_code = size[1:0];
      end else if (ok) begin
        i.dst_valid = 1'b1;
        i.dst = d;
        i.dst_size = 2'd0;
        i.size_code = 2'd0;
      end
    end

    // sources
    nsrc = draw(0, 3);
    for (int k = 0; k < nsrc; k++) begin
      logic [7:0] r;
      int word;
      word = (conflict && k > 0) ? draw(0, 7) : hi;
      r = pick_in_word(word, avoid, ok);
      if (ok) begin
        i.src_valid[k] = 1'b1;
        i.src[8*k +: 8] = r;
      end
    end
    if (dep_reg >= 0) begin
      i.src_valid[2] = 1'b1;
      i.src[23:16] = dep_reg[7:0];
    end
    i.finish();
    if (i.is_long && hold_share[s] > 0 && chance(hold_share[s])) i.hold = 1;
    i.latency = fixed_latency[s];
    return i;
  endfunction

  function automatic int pick_intake_warp(int s);
    int best;
    int best_score;
    int start;
    best = -1;
    best_score = 1000;
    start = draw(0, WARPS - 1);
    for (int k = 0; k < WARPS; k++) begin
      int w;
      int lane;
      int score;
      w = (start + k) % WARPS;
      lane = s * WARPS + w;
      if (!auto_warps[s][w]) continue;
      if (in_tracker(lane) >= 2) continue;
      score = in_tracker(lane) * 4;
      if (tracked[lane].size() == 1 && tracked[lane][0].deps.size() != 0) score += 8;
      if (score < best_score) begin
        best = w;
        best_score = score;
      end
    end
    return best;
  endfunction

  // CYCLE ENGINES
  class Engine;
    // COUNTER MODEL
    task process_counts(int p);
      bit all_cnt;
      bit any_cnt;
      bit all_zero;
      bit any_zero;
      bit any_live;
      int from;
      int to;
      from = (p - CTRL_WINDOW < 0) ? 0 : p - CTRL_WINDOW;
      to = p + CTRL_WINDOW;
      all_cnt = 1;
      any_cnt = 0;
      all_zero = 1;
      any_zero = 0;
      any_live = 0;
      for (int x = from; x <= to; x++) begin
        bit cnt;
        bit zero;
        cnt = enable_at[x] && !clear_at[x] && !reset_at[x];
        zero = clear_at[x] || reset_at[x];
        all_cnt = all_cnt && cnt;
        any_cnt = any_cnt || cnt;
        all_zero = all_zero && zero;
        any_zero = any_zero || zero;
        any_live = any_live || !zero;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < KINDS; k++) begin
          int n;
          n = s * KINDS + k;
          if (any_zero) count_lo[n] = 0;
          if (all_zero) count_hi[n] = 0;
          if (k == K_HIGH) begin
            // A mark follows count_enable, so returns seen while counting is off raise it only once
            // counting is back and the tokens may still be draining.
            if (all_cnt && count_lo[n] < floor_at[s][p]) count_lo[n] = floor_at[s][p];
            if (events[n][p] > 0) begin
              if (all_cnt && count_lo[n] < events[n][p]) count_lo[n] = events[n][p];
              if (any_cnt) count_hi[n] = count_hi[n] + events[n][p];
              else deferred_hi[n] = deferred_hi[n] + events[n][p];
            end
            if (any_cnt && deferred_hi[n] > 0) begin
              count_hi[n] = count_hi[n] + deferred_hi[n];
              deferred_hi[n] = 0;
            end
            if (count_hi[n] > tokens) count_hi[n] = tokens;
            if (deferred_hi[n] > tokens) deferred_hi[n] = tokens;
          end else if (events[n][p] > 0) begin
            if (all_cnt) count_lo[n] = count_lo[n] + events[n][p];
            if (any_cnt) count_hi[n] = count_hi[n] + events[n][p];
          end
          count_lo_at[n][p] = count_lo[n];
          count_hi_at[n][p] = count_hi[n];
        end
      end

      // sticky status bits
      for (int b = 0; b < 2; b++) begin
        bit event_now;
        event_now = 0;
        for (int s = 0; s < SLICES; s++) begin
          if (events[s * KINDS + (b == 0 ? K_RET : K_RULE)][p] > 0) event_now = 1;
        end
        if (any_zero) sticky_lo[b] = 0;
        if (all_zero) sticky_hi[b] = 0;
        if (event_now) begin
          if (!any_zero) sticky_lo[b] = 1;
          if (any_live) sticky_hi[b] = 1;
        end
        sticky_lo_at[b][p] = sticky_lo[b];
        sticky_hi_at[b][p] = sticky_hi[b];
      end
      proc_cycle = p;
    endtask

    task resolve_checks();
      // snapshots whose window has been processed
      foreach (held_sets[i]) begin
        HeldSet held_set;
        held_set = held_sets[i];
        if (held_set.resolved || held_set.zero || held_set.unknown) continue;
        if (proc_cycle < held_set.answer_cycle) continue;
        for (int n = 0; n < SLICES * KINDS; n++) begin
          longint lo;
          longint hi;
          int from;
          from = (held_set.request_cycle - COUNT_LAG < 0) ? 0 : held_set.request_cycle - COUNT_LAG;
          lo = count_lo_at[n][from];
          hi = count_hi_at[n][from];
          for (int x = from; x <= held_set.answer_cycle; x++) begin
            if (count_lo_at[n][x] < lo) lo = count_lo_at[n][x];
            if (count_hi_at[n][x] > hi) hi = count_hi_at[n][x];
          end
          held_set.lo[n] = lo;
          held_set.hi[n] = hi;
        end
        held_set.resolved = 1;
      end

      // held counter reads
      for (int i = 0; i < held_reads.size(); ) begin
        HeldRead entry;
        HeldSet held_set;
        int n;
        entry = held_reads[i];
        held_set = held_sets[entry.snap];
        n = entry.slice * KINDS + entry.kind;
        if (!(held_set.resolved || held_set.zero || held_set.unknown)) begin
          i++;
          continue;
        end
        if (held_set.seen[n] && held_set.seen_value[n] !== entry.value) begin
          fail($sformatf("held register slice %0d kind %0d read %0d, earlier read of the same snapshot gave %0d",
                         entry.slice, entry.kind, entry.value, held_set.seen_value[n]));
        end
        held_set.seen[n] = 1;
        held_set.seen_value[n] = entry.value;
        if (held_set.zero) begin
          if (entry.value !== 32'd0) begin
            fail($sformatf("held register slice %0d kind %0d read %0d after a core reset, expected 0",
                           entry.slice, entry.kind, entry.value));
          end
        end else if (!held_set.unknown) begin
          if (entry.kind == K_HIGH && entry.value[31:7] !== '0) begin
            fail($sformatf("CLEAR_HIGH(%0d) reads 0x%08h, bits 31:7 must be 0", entry.slice, entry.value));
          end else if ($isunknown(entry.value) || entry.value < held_set.lo[n] || entry.value > held_set.hi[n]) begin
            fail($sformatf("held register slice %0d kind %0d read %0d, expected %0d to %0d",
                           entry.slice, entry.kind, entry.value, held_set.lo[n], held_set.hi[n]));
          end
        end
        held_reads.delete(i);
      end

      // sticky status bits
      for (int i = 0; i < status_reads.size(); ) begin
        StatusRead entry;
        int from;
        entry = status_reads[i];
        if (proc_cycle < entry.read_cycle) begin
          i++;
          continue;
        end
        from = (entry.read_cycle - STATUS_LAG < 0) ? 0 : entry.read_cycle - STATUS_LAG;
        for (int b = 0; b < 2; b++) begin
          bit lo;
          bit hi;
          lo = 1;
          hi = 0;
          for (int x = from; x <= entry.read_cycle; x++) begin
            lo = lo && sticky_lo_at[b][x];
            hi = hi || sticky_hi_at[b][x];
          end
          if (entry.value[b + 1] === 1'b1 && !hi) fail($sformatf("STATUS bit %0d is 1, no error could be seen", b + 1));
          if (entry.value[b + 1] !== 1'b1 && lo) fail($sformatf("STATUS bit %0d is 0 after an error", b + 1));
        end
        status_reads.delete(i);
      end
    endtask

    // CORE RESET
    task enter_core_reset();
      phase = PH_RESET;
      reset_cycle = cycle;
      rst_assert_ns.push_back($realtime);
      for (int s = 0; s < SLICES; s++) begin
        intake_live[s] = 0;
        alloc_live[s] = 0;
        late_reported[s] = 0;
        offering[s] = null;
        offer_held[s] = 0;
        offer_q[s].delete();
        issuing[s] = null;
        issue_q[s].delete();
        issue_refused[s] = 0;
        report_q[s].delete();
        token_instr[s].delete();
        recent_back[s].delete();
        return_times[s].delete();
        last_long_issue[s] = -1000;
        read_free[s] = 0;
        backlog_end[s] = 0;
        outstanding[s] = 0;
        auto_intake[s] = 0;
        auto_issue[s] = 0;
        full_alloc_now[s] = 0;
        full_run_start[s] = -1;
        drain_list[s].delete();
        for (int t = 0; t < 128; t++) owner[s][t] = null;
      end
      for (int l = 0; l < LANES; l++) begin
        kept_count[l] = 0;
        issue_open[l] = 0;
        tracked[l].delete();
        longs[l].delete();
        recent_reg[l].delete();
        last_issue[l] = -100;
        hold_warp[l] = 0;
      end
      memory_returns.delete();
      begin
        HeldSet held_set;
        held_set = new();
        held_set.zero = 1;
        held_sets.push_back(held_set);
        current_set = held_sets.size() - 1;
      end
    endtask

    // CORE STEP
    // In this revision every report comes ISSUE_DELAY cycles after its issue, so a report that is
    // late is taken as lost and dropped, to keep the order matching in step.
    task check_report(int s, int c);
      IssueRequest r;
      int lane;
      logic done_valid;
      logic [2:0] done_warp;
      done_valid = seen_done_valid[s];
      done_warp = seen_done_warp[3*s +: 3];
      if (done_valid === 1'b1) begin
        if (report_q[s].size() == 0) begin
          fail($sformatf("issue_done_valid[%0d] with no accepted issue left to report", s));
          if (seen_token_valid[s] !== 1'b0) fail($sformatf("alloc_token_valid[%0d] with no long issue waiting", s));
          return;
        end
        r = report_q[s].pop_front();
        lane = s * WARPS + r.warp;
        issue_open[lane]--;
        if (done_warp !== 3'(r.warp)) begin
          fail($sformatf("issue_done_warp[%0d] is %0d, expected %0d for the issue of cycle %0d", s, done_warp, r.warp,
                         r.issue_cycle));
        end
        if (c - r.issue_cycle != ISSUE_DELAY) begin
          fail($sformatf("slice %0d reported the issue of cycle %0d after %0d cycles, expected %0d", s, r.issue_cycle,
                         c - r.issue_cycle, ISSUE_DELAY));
        end
        if (r.head != null && r.head.is_long) begin
          void'(token_instr[s].pop_front());
          if (seen_token_valid[s] !== 1'b1) begin
            fail($sformatf("slice %0d reported the long issue of instruction %0d with no token", s, r.head.id));
          end else begin
            take_token(s, r.head, c);
          end
        end else if (seen_token_valid[s] !== 1'b0) begin
          fail($sformatf("alloc_token_valid[%0d] is %b with the report of a %s", s, seen_token_valid[s],
                         (r.head == null) ? "warp with no head" : "short issue"));
        end
      end else begin
        if (done_valid !== 1'b0) fail($sformatf("issue_done_valid[%0d] unknown", s));
        if (seen_token_valid[s] !== 1'b0) fail($sformatf("alloc_token_valid[%0d] is %b with no issue report", s,
                                                         seen_token_valid[s]));
      end

      // lost reports
      while (report_q[s].size() != 0 && c - report_q[s][0].issue_cycle >= ISSUE_DELAY) begin
        r = report_q[s].pop_front();
        lane = s * WARPS + r.warp;
        issue_open[lane]--;
        if (r.head != null && r.head.is_long) void'(token_instr[s].pop_front());
        fail($sformatf("slice %0d did not report the issue of warp %0d in cycle %0d", s, r.warp, r.issue_cycle));
      end
    endtask

    task take_token(int s, Instr i, int c);
      logic [6:0] t;
      t = seen_token[7*s +: 7];
      if ($isunknown(t) || int'(t) >= tokens) begin
        fail($sformatf("slice %0d gave token %0d, TOKENS is %0d", s, t, tokens));
      end else if (owner[s][t] != null) begin
        fail($sformatf("slice %0d gave token %0d, still outstanding for instruction %0d", s, t, owner[s][t].id));
      end else begin
        owner[s][t] = i;
        outstanding[s]++;
        i.token = int'(t);
        i.token_cycle = c;
        if (!i.hold) schedule_return(i, c);
      end
    endtask

    task check_outputs();
      int c;
      c = cycle;
      if (phase == PH_START) return;
      if (phase == PH_RESET) begin
        if (c < reset_cycle + RESET_ACT) return;
        if (seen_intake_ready !== 8'h00) fail($sformatf("intake_ready %02h during core reset", seen_intake_ready));
        if (seen_alloc_ready !== 8'h00) fail($sformatf("alloc_ready %02h during core reset", seen_alloc_ready));
        if (seen_token_valid !== 8'h00) fail($sformatf("alloc_token_valid %02h during core reset", seen_token_valid));
        if (seen_done_valid !== 8'h00) fail($sformatf("issue_done_valid %02h during core reset", seen_done_valid));
        if (seen_warp_ready !== 64'h0) fail($sformatf("warp_ready %016h during core reset", seen_warp_ready));
        return;
      end

      // issue reports and tokens, matched to the accepted issues by order
      for (int s = 0; s < SLICES; s++) check_report(s, c);

      // ready vector
      for (int l = 0; l < LANES; l++) begin
        expect_ready[l] = expected_ready(l, c);
        if (issue_open[l] != 0 && seen_warp_ready[l] !== 1'b0) begin
          fail($sformatf("warp_ready[%0d] is %b in cycle %0d after the issue of cycle %0d, before its report", l,
                         seen_warp_ready[l], c - last_issue[l], last_issue[l]));
        end
        if (skip_ready[l]) continue;
        if (seen_warp_ready[l] !== expect_ready[l]) begin
          string why;
          why = "";
          if (tracked[l].size() != 0) begin
            why = $sformatf(" (head id %0d intake %0d ready_at %0d, issued %0d", tracked[l][0].id,
                            tracked[l][0].intake_cycle, tracked[l][0].ready_at, last_issue[l]);
            foreach (tracked[l][0].deps[k]) begin
              why = {why, $sformatf(", waits on id %0d token %0d returned %0d", tracked[l][0].deps[k].id,
                                    tracked[l][0].deps[k].token, tracked[l][0].deps[k].return_cycle)};
            end
            why = {why, ")"};
          end
          fail($sformatf("warp_ready[%0d] (slice %0d warp %0d) is %b, expected %b%s", l, l / WARPS, l % WARPS,
                         seen_warp_ready[l], expect_ready[l], why));
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        // intake ready
        if (!intake_live[s]) begin
          if (seen_intake_ready[s] === 1'b1) begin
            if (c - release_cycle < SWEEP_MIN || c - release_cycle > SWEEP_MAX) begin
              fail($sformatf("intake_ready[%0d] rose %0d cycles after the core reset", s, c - release_cycle));
            end
            intake_live[s] = 1;
            rise_cycle[s] = c;
          end else if (seen_intake_ready[s] !== 1'b0) begin
            fail($sformatf("intake_ready[%0d] unknown", s));
          end else if (c - release_cycle > SWEEP_MAX && !late_reported[s]) begin
            fail($sformatf("intake_ready[%0d] still 0 %0d cycles after the core reset", s, c - release_cycle));
            late_reported[s] = 1;
          end
        end else begin
          if (seen_intake_ready[s] !== 1'b1 && c > backlog_end[s] + INTAKE_GRACE) begin
            fail($sformatf("intake_ready[%0d] is %b with the read stage idle since cycle %0d",
                           s, seen_intake_ready[s], backlog_end[s]));
          end
        end

        // allocation ready
        if (!alloc_live[s]) begin
          if (seen_alloc_ready[s] === 1'b1) begin
            if (c - release_cycle < SWEEP_MIN || c - release_cycle > SWEEP_MAX) begin
              fail($sformatf("alloc_ready[%0d] rose %0d cycles after the core reset", s, c - release_cycle));
            end
            alloc_live[s] = 1;
          end else if (seen_alloc_ready[s] !== 1'b0) begin
            fail($sformatf("alloc_ready[%0d] unknown", s));
          end else if (c - release_cycle > SWEEP_MAX && !late_reported[s]) begin
            fail($sformatf("alloc_ready[%0d] still 0 %0d cycles after the core reset", s, c - release_cycle));
            late_reported[s] = 1;
          end
        end else begin
          if ($isunknown(seen_alloc_ready[s])) fail($sformatf("alloc_ready[%0d] unknown", s));
          if (seen_alloc_ready[s] === 1'b1 && tokens - count_held_lower(s, c) < ALLOC_FREE) begin
            fail($sformatf("alloc_ready[%0d] is 1 with at most %0d tokens free at the slice", s,
                           tokens - count_held_lower(s, c)));
          end
          if (seen_alloc_ready[s] !== 1'b1 && count_free_upper(s, c) >= ALLOC_MARGIN) begin
            fail($sformatf("alloc_ready[%0d] is 0 with %0d tokens outstanding, %0d being given, %0d returned recently",
                           s, outstanding[s], token_instr[s].size(), tokens - outstanding[s] - token_instr[s].size()
                           - count_free_upper(s, c)));
          end
        end
      end
    endtask

    task schedule_return(Instr i, int c);
      ReturnEntry r;
      int lat;
      r = new();
      if (i.latency > 0) begin
        lat = i.latency;
      end else if (short_latency_percent > 0 && chance(short_latency_percent)) begin
        lat = draw(1, 4);
      end else begin
        lat = draw(latency_min, latency_max);
      end
      r.due = c + lat;
      r.slice = i.slice;
      r.token = i.token;
      r.order = return_order++;
      memory_returns.push_back(r);
    endtask

    task drive_intake();
      for (int s = 0; s < SLICES; s++) begin
        Instr i;
        if (offering[s] != null && offer_held[s] && auto_intake[s] && withdraw_percent > 0
            && chance(withdraw_percent)) begin
          offering[s] = null;
        end
        if (offering[s] == null && phase == PH_LIVE) begin
          if (offer_q[s].size() != 0 && offer_q[s][0].at <= cycle) begin
            Instr head;
            int lane;
            head = offer_q[s][0];
            lane = s * WARPS + head.warp;
            if (head.violate || head.paired || in_tracker(lane) < 2) offering[s] = offer_q[s].pop_front();
          end else if (auto_intake[s] && intake_live[s] && offer_q[s].size() == 0
                       && !(gap_percent > 0 && chance(gap_percent))) begin
            int w;
            w = pick_intake_warp(s);
            if (w >= 0) begin
              offering[s] = generate_instr(s, w);
              if (offering[s].dst_size == 2'd2 && chance(30)) offering[s].size_code = 2'd3;
            end
          end
        end
        i = offering[s];
        if (i != null) begin
          intake_valid[s] = 1'b1;
          intake_warp[3*s +: 3] = i.warp[2:0];
          intake_src_valid[3*s +: 3] = i.src_valid;
          intake_src[24*s +: 24] = i.src;
          intake_dst_valid[s] = i.dst_valid;
          intake_dst[8*s +: 8] = i.dst;
          intake_dst_size[2*s +: 2] = i.size_code;
          intake_long[s] = i.is_long;
        end else begin
          intake_valid[s] = 1'b0;
          intake_warp[3*s +: 3] = 3'(random_word());
          intake_src_valid[3*s +: 3] = 3'(random_word());
          intake_src[24*s +: 24] = 24'(random_word());
          intake_dst_valid[s] = 1'(random_word());
          intake_dst[8*s +: 8] = 8'(random_word());
          intake_dst_size[2*s +: 2] = 2'(random_word());
          intake_long[s] = 1'(random_word());
        end
      end
    endtask

    task drive_issue();
      for (int s = 0; s < SLICES; s++) begin
        if (issuing[s] != null && issuing[s].give_up > 0 && issue_refused[s] >= issuing[s].give_up) begin
          issuing[s] = null;
          issue_refused[s] = 0;
        end
        if (issuing[s] != null && issuing[s].is_auto && !auto_issue[s]) begin
          issuing[s] = null;
          issue_refused[s] = 0;
        end
        if (issuing[s] != null && auto_issue[s] && issue_refused[s] > 0 && withdraw_percent > 0
            && chance(withdraw_percent)) begin
          issuing[s] = null;
          issue_refused[s] = 0;
        end
        if (issuing[s] == null && phase == PH_LIVE) begin
          if (issue_q[s].size() != 0 && issue_q[s][0].at <= cycle) begin
            IssueRequest r;
            int lane;
            r = issue_q[s][0];
            lane = s * WARPS + r.warp;
            if (r.force_issue || (seen_warp_ready[lane] === 1'b1 && expect_ready[lane])) begin
              issuing[s] = issue_q[s].pop_front();
              issue_refused[s] = 0;
            end
          end else if (auto_issue[s] && alloc_live[s]) begin
            int best;
            int oldest;
            best = -1;
            oldest = 0;
            for (int w = 0; w < WARPS; w++) begin
              int lane;
              lane = s * WARPS + w;
              if (hold_warp[lane] || !(seen_warp_ready[lane] === 1'b1 && expect_ready[lane])) continue;
              if (best < 0 || tracked[lane][0].intake_cycle < oldest) begin
                best = w;
                oldest = tracked[lane][0].intake_cycle;
              end
            end
            if (best >= 0) begin
              issuing[s] = new();
              issuing[s].warp = best;
              issuing[s].is_auto = 1;
              issue_refused[s] = 0;
            end
          end
        end
        if (issuing[s] != null) begin
          alloc_valid[s] = 1'b1;
          alloc_warp[3*s +: 3] = issuing[s].warp[2:0];
        end else begin
          alloc_valid[s] = 1'b0;
          alloc_warp[3*s +: 3] = 3'(random_word());
        end
      end
    endtask

    task drive_returns();
      bit used[PORTS];
      ReturnEntry now[PORTS];
      for (int p = 0; p < PORTS; p++) begin
        used[p] = 0;
        now[p] = null;
      end

      // directed returns first, on their own ports
      for (int k = 0; k < directed_returns.size(); ) begin
        ReturnEntry r;
        r = directed_returns[k];
        if (r.due > cycle) begin
          k++;
          continue;
        end
        if (r.port >= 0 && !used[r.port]) begin
          used[r.port] = 1;
          now[r.port] = r;
          directed_returns.delete(k);
        end else begin
          int p;
          p = -1;
          for (int q = 0; q < PORTS; q++) if (!used[q] && p < 0) p = q;
          if (p < 0) begin
            k++;
            continue;
          end
          used[p] = 1;
          now[p] = r;
          directed_returns.delete(k);
        end
      end

      // memory model returns, oldest due first, ports in random order
      if (phase == PH_LIVE) begin
        int free_ports;
        free_ports = 0;
        for (int p = 0; p < PORTS; p++) if (!used[p]) free_ports++;
        while (free_ports > 0) begin
          int pick;
          int start;
          pick = -1;
          foreach (memory_returns[k]) begin
            if (memory_returns[k].due > cycle) continue;
            if (pick < 0 || memory_returns[k].due < memory_returns[pick].due) begin
              pick = k;
            end else if (memory_returns[k].due == memory_returns[pick].due
                         && memory_returns[k].order < memory_returns[pick].order) begin
              pick = k;
            end
          end
          if (pick < 0) break;
          start = draw(0, PORTS - 1);
          for (int q = 0; q < PORTS; q++) begin
            int p;
            p = (start + q) % PORTS;
            if (!used[p]) begin
              used[p] = 1;
              now[p] = memory_returns[pick];
              break;
            end
          end
          memory_returns.delete(pick);
          free_ports--;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (now[p] != null) begin
          ret_valid[p] = 1'b1;
          ret_slice[3*p +: 3] = now[p].slice[2:0];
          ret_token[7*p +: 7] = now[p].token[6:0];
        end else begin
          ret_valid[p] = 1'b0;
          ret_slice[3*p +: 3] = 3'(random_word());
          ret_token[7*p +: 7] = 7'(random_word());
        end
      end
    endtask

    task accept_intake(int s, Instr i);
      int lane;
      int start;
      lane = s * WARPS + i.warp;
      i.intake_cycle = cycle;
      if (cycle >= window_from && cycle < window_to) window_lookups++;
      if (!i.violate && !i.paired && in_tracker(lane) >= 2) begin
        fail($sformatf("bench: instruction %0d offered with %0d of its warp in the tracker", i.id, in_tracker(lane)));
      end
      if (tracked[lane].size() >= 2) begin
        i.dropped = 1;
        rule_error_now[s] = 1;
        return;
      end
      start = (read_free[s] > cycle) ? read_free[s] : cycle;
      read_free[s] = start + i.reads;
      i.ready_at = start + i.reads - 1 + 6;
      if (i.reads > 1 || start > cycle) begin
        if (read_free[s] > backlog_end[s]) backlog_end[s] = read_free[s];
      end
      foreach (longs[lane][k]) begin
        if ((longs[lane][k].group & i.named) != '0) i.deps.push_back(longs[lane][k]);
      end
      i.row = 2 * i.warp + kept_count[lane] % 2;
      kept_count[lane]++;
      tracked[lane].push_back(i);
      if (i.is_long) longs[lane].push_back(i);
    endtask

    task accept_issue(int s, IssueRequest r);
      int lane;
      Instr h;
      lane = s * WARPS + r.warp;
      r.issue_cycle = cycle;
      report_q[s].push_back(r);
      issue_open[lane]++;
      last_issue[lane] = cycle;
      if (r.unhold) hold_warp[lane] = 0;
      if (tracked[lane].size() == 0) begin
        rule_error_now[s] = 1;
        return;
      end
      h = tracked[lane][0];
      r.head = h;
      if (cycle < h.ready_at + 8 && !expect_ready[lane]) begin
        fail($sformatf("bench: issue of slice %0d warp %0d while its head may still be in lookup", s, r.warp));
      end

      // The slice judges the issue against the head as it stands two cycles on, which the pins show a cycle later.
      if (!head_ready(lane, cycle + 3)) rule_error_now[s] = 1;

      // scoreboard
      if (!r.force_issue) begin
        foreach (h.deps[k]) begin
          if (h.deps[k].return_cycle < 0) begin
            fail($sformatf("bench: instruction %0d issued while instruction %0d that it depends on has not returned",
                           h.id, h.deps[k].id));
          end
        end
      end

      void'(tracked[lane].pop_front());
      h.issue_cycle = cycle;
      if (h.is_long) begin
        last_long_issue[s] = cycle;
        token_instr[s].push_back(h);
        if (h.dst_valid) begin
          strip_older(s, h);
          if ($countones(h.group) == 4) full_alloc_now[s] = 1;
        end
      end
    endtask

    function void strip_one(Instr older, Instr h);
      if (older != null && older != h && older.warp == h.warp && (older.group & h.group) != '0) older.stripped = 1;
    endfunction

    function void strip_older(int s, Instr h);
      for (int t = 0; t < 128; t++) strip_one(owner[s][t], h);
      foreach (token_instr[s][k]) strip_one(token_instr[s][k], h);
      foreach (drain_list[s][k]) strip_one(drain_list[s][k], h);
    endfunction

    // Allocation writes take every bank's write port in each cycle of an unbroken run of issues
    // with groups of four, so no clear is written then and every token returned inside the run
    // still drains at its end.
    task update_floor();
      for (int s = 0; s < SLICES; s++) begin
        int p;
        int n;
        if (!full_alloc_now[s] || phase != PH_LIVE) begin
          full_run_start[s] = -1;
          drain_list[s].delete();
        end else if (full_run_start[s] < 0) begin
          full_run_start[s] = cycle;
        end
        full_alloc_now[s] = 0;
        p = cycle - DRAIN_MARGIN;
        n = 0;
        if (full_run_start[s] >= 0 && p >= full_run_start[s]) begin
          foreach (drain_list[s][k]) begin
            if (!drain_list[s][k].stripped && drain_list[s][k].return_cycle >= full_run_start[s] + DRAIN_MARGIN
                && drain_list[s][k].return_cycle <= p) n++;
          end
        end
        if (p >= 0 && p < HISTORY_CYCLES) floor_at[s][p] = n;
      end
    endtask

    task accept_returns();
      for (int p = 0; p < PORTS; p++) begin
        int s;
        int t;
        if (ret_valid[p] !== 1'b1) continue;
        if (cycle >= window_from && cycle < window_to) window_returns++;
        s = int'(ret_slice[3*p +: 3]);
        t = int'(ret_token[7*p +: 7]);
        if (phase != PH_LIVE) continue;
        if (cycle < release_cycle + 4) begin
          fail("bench: return driven while the core reset is being released");
          continue;
        end
        if (owner[s][t] != null) begin
          Instr l;
          l = owner[s][t];
          l.return_cycle = cycle;
          owner[s][t] = null;
          outstanding[s]--;
          recent_back[s].push_back(l);
          return_times[s].push_back(cycle);
          last_return[s] = cycle;
          drains_now[s]++;
          if (l.dst_valid) begin
            drain_list[s].push_back(l);
            for (int r = 0; r < 256; r++) begin
              if (l.group[r]) begin
                recent_reg[s * WARPS + l.warp].push_back(8'(r));
                if (recent_reg[s * WARPS + l.warp].size() > 8) void'(recent_reg[s * WARPS + l.warp].pop_front());
              end
            end
          end
        end else begin
          return_error_now[s] = 1;
        end
      end
    endtask

    task retire_old();
      for (int s = 0; s < SLICES; s++) begin
        while (recent_back[s].size() != 0 && recent_back[s][0].return_cycle < cycle - 8) begin
          void'(recent_back[s].pop_front());
        end
      end
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < longs[l].size(); ) begin
          if (longs[l][k].return_cycle >= 0 && cycle > longs[l][k].return_cycle + 4) longs[l].delete(k);
          else k++;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        while (return_times[s].size() != 0 && drain_start(s, return_times[s][0]) <= cycle - DRAIN_CYCLES) begin
          void'(return_times[s].pop_front());
        end
      end
    endtask

    task trace(int s);
      string line;
      line = $sformatf("trace %0d: ir %b ar %b wr %08b tv %b tk %0d", cycle, seen_intake_ready[s], seen_alloc_ready[s],
                       seen_warp_ready[8*s +: 8], seen_token_valid[s], seen_token[7*s +: 7]);
      if (intake_valid[s]) line = {line, $sformatf(" | in w%0d long %b%s", intake_warp[3*s +: 3], intake_long[s],
                                                   seen_intake_ready[s] ? "" : " held")};
      if (alloc_valid[s]) begin
        line = {line, $sformatf(" | issue w%0d%s", alloc_warp[3*s +: 3], seen_alloc_ready[s] ? "" : " held")};
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ret_valid[p] && ret_slice[3*p +: 3] == s) line = {line, $sformatf(" | ret %0d", ret_token[7*p +: 7])};
      end
      $display("%s", line);
    endtask

    task core_step();
      seen_intake_ready = intake_ready;
      seen_alloc_ready = alloc_ready;
      seen_token_valid = alloc_token_valid;
      seen_token = alloc_token;
      seen_done_valid = issue_done_valid;
      seen_done_warp = issue_done_warp;
      seen_warp_ready = warp_ready;

      // reset edges
      if (core_rst_n !== 1'b1 && phase != PH_RESET) enter_core_reset();
      if (release_request) begin
        release_request = 0;
        release_now = 1;
        rst_release_ns.push_back($realtime);
        phase = PH_LIVE;
        release_cycle = cycle;
      end

      check_outputs();

      for (int s = 0; s < SLICES; s++) begin
        return_error_now[s] = 0;
        rule_error_now[s] = 0;
        drains_now[s] = 0;
      end

      drive_intake();
      drive_issue();
      drive_returns();

      // transfers of this cycle
      // Issues first, because the slice drops an intake only if both rows of its warp are still taken
      // when it arrives, and an issue of the warp in the same cycle frees one by then.
      for (int s = 0; s < SLICES; s++) begin
        if (phase != PH_LIVE) break;
        if (issuing[s] != null) begin
          if (seen_alloc_ready[s] === 1'b1) begin
            accept_issue(s, issuing[s]);
            issuing[s] = null;
            issue_refused[s] = 0;
          end else begin
            issue_refused[s]++;
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (phase != PH_LIVE) break;
        if (offering[s] != null) begin
          if (seen_intake_ready[s] === 1'b1) begin
            accept_intake(s, offering[s]);
            offering[s] = null;
            offer_held[s] = 0;
          end else begin
            offer_held[s] = 1;
          end
        end
      end
      accept_returns();
      update_floor();
      retire_old();
      if (trace_slice >= 0 && trace_slice < SLICES) trace(trace_slice);

      // stall runs, for the report
      for (int s = 0; s < SLICES; s++) begin
        if (phase == PH_LIVE && intake_live[s] && seen_intake_ready[s] !== 1'b1) begin
          intake_low_run[s]++;
        end else if (intake_low_run[s] > 0) begin
          intake_low_seen[(intake_low_run[s] > 15) ? 15 : intake_low_run[s]]++;
          intake_low_run[s] = 0;
        end
        if (phase == PH_LIVE && alloc_live[s] && seen_alloc_ready[s] !== 1'b1 && alloc_valid[s]) begin
          alloc_low_run[s]++;
        end else if (alloc_low_run[s] > 0) begin
          alloc_low_seen[(alloc_low_run[s] > 15) ? 15 : alloc_low_run[s]]++;
          alloc_low_run[s] = 0;
        end
      end

      // counter events
      if (cycle < HISTORY_CYCLES) begin
        enable_at[cycle] = control_enable;
        clear_at[cycle] = control_clear;
        reset_at[cycle] = (phase != PH_LIVE) || (cycle < release_cycle + 4);
        for (int s = 0; s < SLICES; s++) begin
          events[s * KINDS + K_INTAKE][cycle] = (intake_valid[s] && seen_intake_ready[s] !== 1'b1) ? 1 : 0;
          events[s * KINDS + K_ALLOC][cycle] = (alloc_valid[s] && seen_alloc_ready[s] !== 1'b1) ? 1 : 0;
          events[s * KINDS + K_RET][cycle] = return_error_now[s] ? 1 : 0;
          events[s * KINDS + K_RULE][cycle] = rule_error_now[s] ? 1 : 0;
          events[s * KINDS + K_HIGH][cycle] = byte'(drains_now[s]);
        end
        if (cycle - CTRL_WINDOW >= 0) process_counts(cycle - CTRL_WINDOW);
        resolve_checks();
      end else if (cycle == HISTORY_CYCLES) begin
        fail("bench: run longer than the counter history");
      end

      cycle++;
      -> cycle_done;
    endtask


    // AHB ENGINE
    function bit held_address(logic [11:0] addr, output int s, output int k);
      int a;
      a = int'(addr) & 'hFFC;
      s = 0;
      k = 0;
      if (a < 'h100 || a >= 'h200) return 0;
      s = (a - 'h100) / 'h20;
      k = ((a - 'h100) % 'h20) / 4;
      return k < KINDS;
    endfunction

    function bit in_reset_sure(real t);
      for (int k = 0; k < rst_assert_ns.size(); k++) begin
        real rel;
        rel = (k < rst_release_ns.size()) ? rst_release_ns[k] : 1.0e30;
        if (rst_assert_ns[k] <= t - IN_RESET_NS && rel > t) return 1;
      end
      return 0;
    endfunction

    function bit out_of_reset_sure(real t1, real t2);
      for (int k = 0; k < rst_assert_ns.size(); k++) begin
        real rel;
        rel = (k < rst_release_ns.size()) ? rst_release_ns[k] : 1.0e30;
        if (rst_assert_ns[k] <= t2 && rel >= t1 - OUT_OF_RESET_NS) return 0;
      end
      return 1;
    endfunction

    task ahb_complete(AhbTransfer r, bit is_error, logic [31:0] read_data);
      int s;
      int k;
      bit core_reg;
      bit in_sure;
      bit out_sure;
      int want;
      r.done = 1;
      r.error = is_error;
      r.rdata = read_data;
      r.answer_cycle = cycle;
      r.done_ns = $realtime;
      core_reg = held_address(r.addr, s, k);
      in_sure = in_reset_sure(r.address_ns) && in_reset_sure($realtime);
      out_sure = out_of_reset_sure(r.address_ns, $realtime);
      want = r.expect_resp;
      if (want == RESP_AUTO) begin
        if (r.kind == AHB_SNAPSHOT || core_reg) want = in_sure ? RESP_ERROR : out_sure ? RESP_OKAY : RESP_ANY;
        else want = RESP_OKAY;
      end
      if (want == RESP_OKAY && is_error) begin
        fail($sformatf("AHB %s 0x%03h: ERROR, expected OKAY",
                       r.write ? "write" : "read", r.addr));
      end
      if (want == RESP_ERROR && !is_error) begin
        fail($sformatf("AHB %s 0x%03h: OKAY, expected ERROR",
                       r.write ? "write" : "read", r.addr));
      end

      // register effects and read data
      if (!is_error) begin
        int a;
        a = int'(r.addr) & 'hFFC;
        if (r.write) begin
          if (a == 'h004) begin
            if (control_enable != r.wdata[0] || control_clear != r.wdata[1]) begin
              control_enable = r.wdata[0];
              control_clear = r.wdata[1];
            end
          end
          if (r.kind == AHB_SNAPSHOT) begin
            HeldSet held_set;
            held_set = new();
            held_set.request_cycle = r.request_cycle;
            held_set.answer_cycle = cycle;
            held_sets.push_back(held_set);
            current_set = held_sets.size() - 1;
          end
        end else begin
          if (a == 'h000) begin
            if (read_data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", read_data));
          end else if (a == 'h004) begin
            if (read_data !== {30'd0, control_clear, control_enable}) begin
              fail($sformatf("CONTROL reads 0x%08h, expected 0x%08h",
                             read_data, {30'd0, control_clear, control_enable}));
            end
          end else if (a == 'h008) begin
            StatusRead entry;
            if (read_data[31:3] !== '0) fail($sformatf("STATUS reads 0x%08h, bits 31:3 must be 0", read_data));
            if (in_sure && read_data[0] !== 1'b1) fail("STATUS bit 0 is 0 during a core reset");
            if (out_sure && read_data[0] !== 1'b0) fail("STATUS bit 0 is 1 with the core out of reset");
            begin
              entry = new();
              entry.read_cycle = cycle;
              entry.value = read_data;
              status_reads.push_back(entry);
            end
          end else if (a == 'h00C) begin
            if (tokens_known && read_data !== {20'd0, 4'd8, 8'(tokens)}) fail($sformatf("PARAMS reads 0x%08h", read_data));
          end else if (core_reg) begin
            if (out_sure) begin
              HeldRead entry;
              entry = new();
              entry.snap = current_set;
              entry.slice = s;
              entry.kind = k;
              entry.value = read_data;
              held_reads.push_back(entry);
            end
          end else begin
            if (read_data !== 32'd0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", r.addr, read_data));
          end
        end
      end
    endtask

    task ahb_abort_all();
      if (address_phase != null) begin
        address_phase.aborted = 1;
        address_phase.done = 1;
      end
      if (data_phase != null) begin
        data_phase.aborted = 1;
        data_phase.done = 1;
        if (data_phase.kind == AHB_SNAPSHOT) begin
          HeldSet held_set;
          held_set = new();
          held_set.unknown = 1;
          held_sets.push_back(held_set);
          current_set = held_sets.size() - 1;
        end
      end
      address_phase = null;
      data_phase = null;
      address_cycles = 0;
    endtask

    task drive_bus_idle();
      ahb_hsel = 1'(random_word() & 1) & 1'(random_word() & 1);
      ahb_htrans = 2'd0;
      ahb_haddr = 12'(random_word());
      ahb_hwrite = 1'(random_word());
      ahb_hsize = 3'(random_word());
      ahb_hburst = 3'(random_word());
      ahb_hprot = 4'(random_word());
      hready_block = 1'b0;
    endtask

    task ahb_step();
      logic readyout;
      logic resp;
      logic [31:0] read_data;
      bit hready_now;
      bit data_done;
      AhbTransfer next_data_phase;

      readyout = ahb_hreadyout;
      resp = ahb_hresp;
      read_data = ahb_hrdata;
      if (trace_slice == 99) begin
        $display("ahb %0d: rst %b sel %b trans %0d addr %03h write %b wdata %08h | readyout %b resp %b rdata %08h",
                 hcycle, hresetn, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, readyout, resp, read_data);
      end

      // bus reset
      if (hresetn_next != hresetn) begin
        hresetn = hresetn_next;
        if (!hresetn_next) begin
          bus_reset_cycle = hcycle;
          ahb_abort_all();
          if (!control_enable || control_clear) begin
            control_enable = 1;
            control_clear = 0;
          end
        end
      end
      if (!hresetn) begin
        if (hcycle > bus_reset_cycle + 1 && (readyout !== 1'b1 || resp !== 1'b0 || read_data !== 32'd0)) begin
          fail($sformatf("AHB outputs hreadyout %b hresp %b hrdata %08h during hresetn", readyout, resp, read_data));
        end
        drive_bus_idle();
        ahb_hready = 1'b1;
        hcycle++;
        -> hcycle_done;
        return;
      end

      // data phase
      data_done = 0;
      if (data_phase != null) begin
        bit okay_read;
        okay_read = 0;
        ahb_hwdata = data_phase.wdata;
        if (data_phase.err_first) begin
          if (readyout !== 1'b1 || resp !== 1'b1) begin
            fail($sformatf("ERROR response second cycle: hreadyout %b hresp %b",
                           readyout, resp));
          end
          ahb_complete(data_phase, 1, read_data);
          data_done = 1;
        end else if (resp === 1'b1) begin
          if (readyout !== 1'b0) fail("ERROR response first cycle with hreadyout 1");
          if (data_phase.waits < data_phase.min_wait) begin
            fail($sformatf("AHB 0x%03h: ERROR after %0d wait states, expected %0d",
                           data_phase.addr, data_phase.waits, data_phase.min_wait));
          end
          data_phase.err_first = 1;
        end else if (readyout === 1'b1 && resp === 1'b0) begin
          if (data_phase.waits < data_phase.min_wait) begin
            fail($sformatf("AHB 0x%03h: OKAY after %0d wait states, expected %0d",
                           data_phase.addr, data_phase.waits, data_phase.min_wait));
          end
          okay_read = !data_phase.write;
          ahb_complete(data_phase, 0, read_data);
          data_done = 1;
        end else if (readyout === 1'b0 && resp === 1'b0) begin
          data_phase.waits++;
          if (data_phase.waits > data_phase.max_wait) begin
            fail($sformatf("AHB 0x%03h: %0d wait states, at most %0d expected",
                           data_phase.addr, data_phase.waits, data_phase.max_wait));
            ahb_complete(data_phase, 0, read_data);
            data_done = 1;
          end
        end else begin
          fail($sformatf("AHB response unknown: hreadyout %b hresp %b", readyout, resp));
          ahb_complete(data_phase, 0, read_data);
          data_done = 1;
        end
        if (!okay_read && read_data !== 32'd0) begin
          fail($sformatf("hrdata 0x%08h outside the data phase of an OKAY read",
                         read_data));
        end
      end else begin
        ahb_hwdata = 32'(random_word());
        if (readyout !== 1'b1 || resp !== 1'b0) begin
          fail($sformatf("AHB idle response hreadyout %b hresp %b",
                         readyout, resp));
        end
        if (read_data !== 32'd0) fail($sformatf("hrdata 0x%08h with no transfer", read_data));
      end

      // address phase
      if (address_phase == null && ahb_q.size() != 0) begin
        AhbTransfer head;
        head = ahb_q[0];
        if (head.kind == AHB_NORMAL || head.kind == AHB_SNAPSHOT || data_phase == null) begin
          address_phase = ahb_q.pop_front();
          address_phase.address_ns = $realtime;
          address_phase.sequential = chance(25);
          address_cycles = 0;
          if (address_phase.write && (int'(address_phase.addr) & 'hFFC) == 'h004) begin
            address_phase.min_wait = 1;
            address_phase.max_wait = (address_phase.kind == AHB_SNAPSHOT) ? SNAP_WAIT : 1;
          end
        end
      end
      hready_now = (data_phase == null || data_done) ? 1'b1 : 1'b0;
      next_data_phase = data_done ? null : data_phase;
      if (address_phase != null) begin
        ahb_haddr = address_phase.addr;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.hsize;
        ahb_hburst = address_phase.hburst;
        ahb_hprot = address_phase.hprot;
        ahb_hsel = (address_phase.kind == AHB_NO_SEL) ? 1'b0 : 1'b1;
        if (address_phase.kind == AHB_IDLE) ahb_htrans = 2'd0;
        else if (address_phase.kind == AHB_BUSY) ahb_htrans = 2'd1;
        else ahb_htrans = address_phase.sequential ? 2'd3 : 2'd2;
        hready_block = (address_phase.kind == AHB_WAIT) ? 1'b1 : 1'b0;
        address_cycles++;
        if (address_phase.kind != AHB_NORMAL && address_phase.kind != AHB_SNAPSHOT) begin
          address_phase.done = 1;
          address_phase = null;
        end else if (hready_now) begin
          next_data_phase = address_phase;
          address_phase = null;
        end
      end else begin
        drive_bus_idle();
      end

      // the next data phase starts on this edge
      if (next_data_phase != null && next_data_phase != data_phase) begin
        next_data_phase.request_cycle = cycle;
        if (next_data_phase.core_reset_in_data) begin
          fork
            automatic int hcycles = next_data_phase.core_reset_hcycles;
            begin
              repeat (hcycles + 1) @(posedge hclk);
              #(hclk_period / 4.0);
              -> core_reset_kick;
            end
          join_none
        end
        if (next_data_phase.bus_reset_in_data) hresetn_next = 1'b0;
      end
      data_phase = next_data_phase;
      ahb_hready = (readyout === 1'b1) && !hready_block;
      hcycle++;
      -> hcycle_done;
    endtask
  endclass

  Engine engine;

  // Pins are copied by a process woken at the end of each step rather than after the call, because
  // a coverage build was seen to move the copies ahead of the class call, whose writes it cannot see.
  always @(negedge core_clk) begin
    if (engine != null) engine.core_step();
  end

  always @(cycle_done) begin
    scan_mode = test_mode;
    if (release_now) begin
      release_now = 0;
      core_rst_n = 1'b1;
    end
    pin_intake_valid = intake_valid;
    pin_intake_warp = intake_warp;
    pin_intake_src_valid = intake_src_valid;
    pin_intake_src = intake_src;
    pin_intake_dst_valid = intake_dst_valid;
    pin_intake_dst = intake_dst;
    pin_intake_dst_size = intake_dst_size;
    pin_intake_long = intake_long;
    pin_alloc_valid = alloc_valid;
    pin_alloc_warp = alloc_warp;
    pin_ret_valid = ret_valid;
    pin_ret_slice = ret_slice;
    pin_ret_token = ret_token;
  end

  always @(negedge hclk) begin
    if (engine != null) engine.ahb_step();
  end

  always @(hcycle_done) begin
    pin_ahb_hsel = ahb_hsel;
    pin_ahb_haddr = ahb_haddr;
    pin_ahb_htrans = ahb_htrans;
    pin_ahb_hwrite = ahb_hwrite;
    pin_ahb_hsize = ahb_hsize;
    pin_ahb_hburst = ahb_hburst;
    pin_ahb_hprot = ahb_hprot;
    pin_ahb_hwdata = ahb_hwdata;
    pin_ahb_hready = ahb_hready;
    pin_hresetn = hresetn;
  end

  always @(core_reset_kick) core_rst_n = 1'b0;

  // SEQUENCES AND TESTS
  class Sequencer;
    // AHB TASKS
    task ahb_go(AhbTransfer r);
      ahb_q.push_back(r);
      wait (r.done);
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data, input int want = RESP_AUTO);
      AhbTransfer r;
      r = new();
      r.addr = addr;
      r.expect_resp = want;
      r.hsize = chance(80) ? 3'd2 : 3'(random_word());
      r.hburst = 3'(random_word());
      r.hprot = 4'(random_word());
      ahb_go(r);
      data = r.rdata;
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data, input int want = RESP_AUTO);
      AhbTransfer r;
      r = new();
      r.write = 1;
      r.addr = addr;
      r.wdata = data;
      r.expect_resp = want;
      r.hsize = chance(80) ? 3'd2 : 3'(random_word());
      r.hburst = 3'(random_word());
      r.hprot = 4'(random_word());
      ahb_go(r);
    endtask

    task snapshot(input int want = RESP_AUTO, output bit was_error);
      AhbTransfer r;
      r = new();
      r.write = 1;
      r.kind = AHB_SNAPSHOT;
      r.addr = 12'h004;
      r.wdata = {29'd0, 1'b1, control_clear, control_enable};
      r.expect_resp = want;
      ahb_go(r);
      was_error = r.error;
    endtask

    task snap();
      bit e;
      snapshot(RESP_OKAY, e);
    endtask

    task read_held_all();
      logic [31:0] d;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < KINDS; k++) reg_read(12'(32'h100 + 32'h20 * s + 4 * k), d);
      end
    endtask

    task read_status();
      logic [31:0] d;
      reg_read(12'h008, d);
    endtask

    task bus_reset(int hcycles);
      @(hcycle_done);
      hresetn_next = 1'b0;
      repeat (hcycles) @(hcycle_done);
      hresetn_next = 1'b1;
    endtask

    // CORE TASKS
    task wait_cycles(int n);
      repeat (n) @(cycle_done);
    endtask

    task wait_until(int c);
      while (cycle < c) @(cycle_done);
    endtask

    task core_reset_assert();
      @(posedge core_clk);
      #(core_period * 0.3);
      -> core_reset_kick;
      @(cycle_done);
    endtask

    task core_reset_release();
      release_request = 1;
      @(cycle_done);
    endtask

    task wait_live();
      int start;
      start = cycle;
      while (1) begin
        bit all;
        all = (phase == PH_LIVE);
        for (int s = 0; s < SLICES; s++) all = all && intake_live[s] && alloc_live[s];
        if (all) break;
        if (cycle - start > 200) begin
          fail("core did not leave its reset sweep");
          break;
        end
        @(cycle_done);
      end
    endtask

    task offer(Instr i, int at = 0);
      i.at = at;
      offer_q[i.slice].push_back(i);
    endtask

    task issue(int s, int w, int at = 0, bit force_issue = 0, bit unhold = 0);
      IssueRequest r;
      r = new();
      r.warp = w;
      r.at = at;
      r.force_issue = force_issue;
      r.unhold = unhold;
      issue_q[s].push_back(r);
    endtask

    task inject_return(int s, int t, int at, int port = -1);
      ReturnEntry r;
      r = new();
      r.slice = s;
      r.token = t;
      r.due = at;
      r.port = port;
      r.order = return_order++;
      directed_returns.push_back(r);
    endtask

    task release_return(Instr i, int at, int port = -1);
      if (i.token < 0) begin
        fail($sformatf("bench: release of instruction %0d before its token", i.id));
        return;
      end
      i.released = 1;
      inject_return(i.slice, i.token, at, port);
    endtask

    // Release up to n held tokens of slice s, oldest first, four a cycle from cycle at.
    task release_held(int s, int n, int at);
      Instr list[$];
      for (int t = 0; t < 128; t++) begin
        if (owner[s][t] != null && owner[s][t].hold && !owner[s][t].released) list.push_back(owner[s][t]);
      end
      list.sort() with (item.token_cycle);
      for (int k = 0; k < n && k < list.size(); k++) release_return(list[k], at + k / 4);
    endtask

    function int held_count(int s);
      int n;
      n = 0;
      for (int t = 0; t < 128; t++) begin
        if (owner[s][t] != null && owner[s][t].hold && !owner[s][t].released) n++;
      end
      return n;
    endfunction

    task wait_intake(Instr i);
      int start;
      start = cycle;
      while (i.intake_cycle < 0 && cycle - start < 2000) @(cycle_done);
      if (i.intake_cycle < 0) fail($sformatf("bench: instruction %0d never taken", i.id));
    endtask

    task wait_issue(Instr i);
      int start;
      start = cycle;
      while (i.issue_cycle < 0 && cycle - start < 2000) @(cycle_done);
      if (i.issue_cycle < 0) begin
        fail($sformatf("bench: instruction %0d of slice %0d warp %0d never issued", i.id, i.slice, i.warp));
      end
    endtask

    task wait_token(Instr i);
      int start;
      start = cycle;
      while (i.token < 0 && cycle - start < 2000) @(cycle_done);
      if (i.token < 0) fail($sformatf("bench: instruction %0d never got its token", i.id));
    endtask

    // Wait until every instruction has issued and every token has come back.
    task wait_drained(int limit = 3000);
      int start;
      start = cycle;
      while (cycle - start < limit) begin
        bit idle;
        idle = (memory_returns.size() == 0 && directed_returns.size() == 0);
        for (int s = 0; s < SLICES; s++) idle = idle && slice_idle(s) && outstanding[s] == 0;
        if (idle) break;
        @(cycle_done);
      end
      if (cycle - start >= limit) fail("bench: traffic did not drain");
      wait_cycles(DRAIN_CYCLES);
    endtask

    task stop_auto();
      for (int s = 0; s < SLICES; s++) begin
        auto_intake[s] = 0;
        auto_warps[s] = 8'hFF;
      end
    endtask

    task set_auto(bit intake_on, bit issue_on);
      for (int s = 0; s < SLICES; s++) begin
        auto_intake[s] = intake_on;
        auto_issue[s] = issue_on;
        auto_warps[s] = 8'hFF;
        long_share[s] = long_percent;
        hold_share[s] = 0;
        fixed_latency[s] = 0;
      end
    endtask

    task flush_checks();
      wait_cycles(2 * CTRL_WINDOW + STATUS_LAG + 4);
      if (held_reads.size() != 0 || status_reads.size() != 0) begin
        fail($sformatf("bench: %0d held and %0d status reads left unchecked", held_reads.size(), status_reads.size()));
      end
    endtask

    // Quiet snapshot and a read of every held register and STATUS.
    task check_counters();
      wait_cycles(2 * CTRL_WINDOW);
      snap();
      read_held_all();
      read_status();
      flush_checks();
    endtask


    // COMMON STEPS
    task expect_intake_at(Instr i, int c, string what);
      wait_intake(i);
      if (i.intake_cycle != c) begin
        fail($sformatf("bench: %s taken in cycle %0d, planned for %0d",
                       what, i.intake_cycle, c));
      end
    endtask

    task expect_issue_at(Instr i, int c, string what);
      wait_issue(i);
      if (i.issue_cycle != c) fail($sformatf("bench: %s issued in cycle %0d, planned for %0d", what, i.issue_cycle, c));
    endtask

    task offer_plan(ref Instr plan[$]);
      plan.sort() with (item.at);
      foreach (plan[k]) offer(plan[k], plan[k].at);
    endtask

    task wait_all_issued(ref Instr list[$]);
      foreach (list[k]) wait_issue(list[k]);
    endtask

    task wait_slice_idle(int s, int limit = 2000);
      int start;
      start = cycle;
      while (!slice_idle(s) && cycle - start < limit) @(cycle_done);
      if (!slice_idle(s)) fail($sformatf("bench: slice %0d did not go idle", s));
    endtask

    function int free_token(int s, int avoid = -1);
      for (int k = 0; k < tokens; k++) begin
        int t;
        t = (k * 37 + 11) % tokens;
        if (owner[s][t] == null && t != avoid) return t;
      end
      return -1;
    endfunction

    // A short instruction with every register in one word, away from pending groups.
    function Instr plain_instr(int s, int w);
      Instr i;
      int hi;
      int lane;
      logic [255:0] pend;
      int regs[4];
      lane = s * WARPS + w;
      pend = pending_mask(lane);
      hi = draw(0, 7);
      for (int k = 0; k < 4; k++) begin
        regs[k] = -1;
        for (int tries = 0; tries < 8 && regs[k] < 0; tries++) begin
          int r;
          r = hi * 32 + draw(0, 31);
          if (!pend[r]) regs[k] = r;
        end
      end
      i = make_instr(s, w, 0, regs[0], 0, regs[1], regs[2], regs[3]);
      return i;
    endfunction

    // A short instruction that needs exactly k read cycles in one bank.
    function Instr conflict_instr(int s, int w, int k);
      int b;
      int r[4];
      b = draw(0, 3);
      for (int n = 0; n < 4; n++) r[n] = n * 32 + draw(0, 7) * 4 + b;
      case (k)
        2: return make_instr(s, w, 0, -1, 0, r[0], r[1]);
        3: return make_instr(s, w, 0, -1, 0, r[0], r[1], r[2]);
        default: return make_instr(s, w, 0, r[3], 0, r[0], r[1], r[2]);
      endcase
    endfunction

    // WORKLOAD
    task test_workload();
      long_percent = 50;
      dep_percent = 2;
      recent_percent = 30;
      latency_min = 20;
      latency_max = 60;
      set_auto(1, 1);
      window_from = cycle + 300;
      window_to = window_from + 2000;
      fork
        begin
          wait_until(window_to);
          stop_auto();
        end
        begin
          logic [31:0] d;
          while (cycle < window_to - 300) begin
            repeat (150) @(hcycle_done);
            snap();
            reg_read(12'(32'h100 + 32'h20 * draw(0, 7) + 4 * draw(0, 4)), d);
            read_status();
          end
        end
      join
      $display("FIGURE lookups_per_kcycle %0d", window_lookups * 1000 / (window_to - window_from));
      $display("FIGURE returns_per_kcycle %0d", window_returns * 1000 / (window_to - window_from));
      wait_drained();
      check_counters();
    endtask

    // HAZARDS
    // The follower enters lookup while its older long instruction is still there.
    task h_follower_in_lookup(int s);
      Instr list[$];
      Instr i;
      i = make_instr(s, 0, 1, 9, 0);
      i.latency = 30;
      list.push_back(i);
      list.push_back(make_instr(s, 0, 0, 100, 0, 9));
      i = make_instr(s, 1, 1, 40, 2);
      i.latency = 25;
      list.push_back(i);
      list.push_back(make_instr(s, 1, 0, -1, 0, 42, 50));
      i = make_instr(s, 2, 1, 9, 0);
      i.latency = 22;
      list.push_back(i);
      list.push_back(make_instr(s, 2, 0, 8, 2));
      i = make_instr(s, 3, 1, 9, 0);
      i.latency = 40;
      list.push_back(i);
      list.push_back(make_instr(s, 3, 0, 12, 0, 10, 11));
      i = make_instr(s, 4, 1, 9, 3);
      i.latency = 18;
      list.push_back(i);
      list.push_back(make_instr(s, 4, 0, -1, 0, 11));
      i = make_instr(s, 5, 1, 10, 1);
      i.latency = 26;
      list.push_back(i);
      list.push_back(make_instr(s, 5, 0, -1, 0, 9));
      i = make_instr(s, 6, 1, 200, 2);
      i.latency = 33;
      list.push_back(i);
      list.push_back(make_instr(s, 6, 0, 204, 0, 203));
      i = make_instr(s, 7, 1, 255, 0);
      i.latency = 21;
      list.push_back(i);
      list.push_back(make_instr(s, 7, 1, 252, 1, 255));
      foreach (list[k]) offer(list[k]);
      wait_all_issued(list);
    endtask

    // The older instruction issues while the follower is between intake and row insertion.
    task h_issue_in_flight(int s);
      Instr lds[$];
      Instr adds[$];
      Instr plan[$];
      int t0;
      t0 = cycle + 2;
      for (int w = 0; w < WARPS; w++) begin
        Instr ld;
        Instr add;
        int u;
        hold_warp[s * WARPS + w] = 1;
        ld = make_instr(s, w, 1, 4 * w + 1, 0);
        ld.latency = 20;
        ld.at = t0 + w;
        u = t0 + 16 + 3 * w;
        add = make_instr(s, w, 0, 230, 0, 4 * w + 1);
        add.at = u;
        lds.push_back(ld);
        adds.push_back(add);
        plan.push_back(ld);
        plan.push_back(add);
        issue(s, w, u + w, 0, 1);
      end
      offer_plan(plan);
      for (int w = 0; w < WARPS; w++) begin
        expect_intake_at(adds[w], t0 + 16 + 3 * w, "follower");
        expect_issue_at(lds[w], t0 + 16 + 4 * w, "older load");
      end
      wait_all_issued(adds);
    endtask

    // Followers in the cycles after the older load issues, before its token reaches the table.
    task h_alloc_bypass(int s);
      Instr lds[$];
      Instr all[$];
      Instr plan[$];
      int t0;
      t0 = cycle + 2;
      for (int w = 0; w < WARPS; w++) begin
        Instr ld;
        Instr f;
        Instr n;
        ld = make_instr(s, w, 1, 9, 0);
        ld.latency = 120;
        ld.at = t0 + 16 * w;
        if (w % 2 == 0) f = make_instr(s, w, 0, 100, 0, 9);
        else f = make_instr(s, w, 0, 9, 0);
        f.at = t0 + 16 * w + 6 + w + 1;
        n = make_instr(s, w, 0, -1, 0, 20, 21);
        n.at = f.at + 1;
        lds.push_back(ld);
        plan.push_back(ld);
        plan.push_back(f);
        plan.push_back(n);
        all.push_back(ld);
        all.push_back(f);
        all.push_back(n);
      end
      offer_plan(plan);
      for (int w = 0; w < WARPS; w++) expect_issue_at(lds[w], t0 + 16 * w + 6, "load");
      wait_all_issued(all);
    endtask

    // The return of the awaited token sweeps across the follower's lookup and insertion.
    task h_return_sweep(int s);
      for (int round = 0; round < 2; round++) begin
        Instr lds[$];
        int done_count;
        int base;
        base = cycle + 2;
        done_count = 0;
        for (int w = 0; w < WARPS; w++) begin
          Instr ld;
          ld = make_instr(s, w, 1, 4 * w + 1, 0);
          ld.latency = 100;
          lds.push_back(ld);
          offer(ld, base + 2 * w);
        end
        for (int w = 0; w < WARPS; w++) begin
          fork
            automatic int ww = w;
            begin
              Instr add;
              int a;
              int off;
              off = -6 + round * 8 + ww;
              wait_issue(lds[ww]);
              a = lds[ww].issue_cycle + 12;
              lds[ww].latency = 8 + off;
              add = make_instr(s, ww, 0, 4 * ww + 3, 0, 4 * ww + 1, 4 * ww + 2);
              offer(add, a);
              expect_intake_at(add, a, "follower of the returning load");
              wait_issue(add);
              done_count++;
            end
          join_none
        end
        while (done_count < WARPS) @(cycle_done);
      end
    endtask

    // Other warps and short instructions never make a dependency.
    task h_others(int s);
      Instr list[$];
      Instr i;
      i = make_instr(s, 0, 1, 9, 0);
      i.latency = 30;
      list.push_back(i);
      list.push_back(make_instr(s, 1, 0, -1, 0, 9));
      list.push_back(make_instr(s, 2, 0, 9, 0));
      list.push_back(make_instr(s, 2, 0, 10, 0, 9));
      list.push_back(make_instr(s, 3, 0, -1, 0));
      i = make_instr(s, 4, 1, -1, 0, 7);
      i.latency = 15;
      list.push_back(i);
      list.push_back(make_instr(s, 4, 0, 7, 0, 6));
      i = make_instr(s, 5, 1, 255, 0);
      i.latency = 24;
      list.push_back(i);
      list.push_back(make_instr(s, 5, 0, -1, 0, 254, 253));
      i = make_instr(s, 6, 1, 0, 2);
      i.latency = 19;
      list.push_back(i);
      list.push_back(make_instr(s, 6, 0, -1, 0, 3));
      list.push_back(make_instr(s, 7, 0, 64, 2, 65, 66, 67));
      list.push_back(make_instr(s, 7, 0, 64, 2, 65, 66, 67));
      foreach (list[k]) offer(list[k]);
      wait_all_issued(list);
    endtask

    // Four returns to one slice in one cycle.
    task h_four_returns(int s);
      Instr lds[$];
      Instr list[$];
      int x;
      int ports[4];
      ports = '{3, 1, 0, 2};
      for (int w = 0; w < 4; w++) begin
        Instr ld;
        Instr f;
        ld = make_instr(s, w, 1, 32 * w + 5, 0);
        ld.hold = 1;
        f = make_instr(s, w, 0, 250, 0, 32 * w + 5);
        lds.push_back(ld);
        list.push_back(ld);
        list.push_back(f);
        offer(ld);
        offer(f);
      end
      foreach (lds[k]) wait_token(lds[k]);
      wait_cycles(3);
      x = cycle + 2;
      foreach (lds[k]) release_return(lds[k], x, ports[k]);
      wait_all_issued(list);
    endtask

    // The ready bit after an issue, and issues in consecutive cycles.
    task h_issue_hold(int s);
      Instr list[$];
      Instr i;
      list.push_back(make_instr(s, 0, 0, 1, 0, 2));
      list.push_back(make_instr(s, 0, 0, 5, 0, 6));
      i = make_instr(s, 1, 1, 9, 0);
      i.latency = 30;
      list.push_back(i);
      list.push_back(make_instr(s, 1, 0, 12, 0, 9));
      for (int w = 2; w < WARPS; w++) list.push_back(make_instr(s, w, 0, 16 + w, 0, 20));
      for (int w = 2; w < WARPS; w++) list.push_back(make_instr(s, w, 0, 48 + w, 0, 52));
      foreach (list[k]) offer(list[k]);
      wait_all_issued(list);
    endtask

    // C is offered in the cycle that reports A's issue, the first cycle that rule 1 allows with B
    // still in the tracker, and C reads A's destination.
    task h_offer_at_report(int s, bit b_long);
      Instr a;
      Instr b;
      Instr c;
      int lane;
      lane = s * WARPS;
      hold_warp[lane] = 1;
      a = make_instr(s, 0, 1, 9, 0);
      a.latency = 30;
      if (b_long) begin
        b = make_instr(s, 0, 1, 20, 1);
        b.latency = 12;
      end else begin
        b = make_instr(s, 0, 0, 21, 0, 22);
      end
      c = make_instr(s, 0, 0, 100, 0, 9);
      offer(a);
      offer(b);
      offer(c);
      wait_head(a);
      issue(s, 0, 0, 0, 1);
      wait_intake(c);
      if (c.intake_cycle != a.issue_cycle + ISSUE_DELAY) begin
        fail($sformatf("bench: slice %0d offer taken in cycle %0d, the report of the issue of cycle %0d is in %0d", s,
                       c.intake_cycle, a.issue_cycle, a.issue_cycle + ISSUE_DELAY));
      end
      if (c.dropped) fail($sformatf("bench: slice %0d offer in the cycle of the report was taken as a rule break", s));
      wait_issue(c);
      if (a.return_cycle < 0 || c.issue_cycle < a.return_cycle + 4) begin
        fail($sformatf("bench: slice %0d follower issued in cycle %0d, its load returned in cycle %0d", s, c.issue_cycle,
                       a.return_cycle));
      end
      wait_issue(b);
    endtask

    // A clear waiting at its port while a newer allocation writes the same register.
    task h_clear_order(int s, int dst1, int size1, int dst2, int size2, int reader_a, int reader_b);
      Instr ld1;
      Instr ld2;
      Instr ra;
      Instr rb;
      Instr busy[$];
      int x;
      ld1 = make_instr(s, 0, 1, dst1, size1);
      ld1.hold = 1;
      ld2 = make_instr(s, 0, 1, dst2, size2);
      ld2.latency = 50;
      offer(ld1);
      offer(ld2);
      for (int w = 1; w <= 6; w++) begin
        hold_warp[s * WARPS + w] = 1;
        for (int j = 0; j < 2; j++) begin
          Instr b;
          b = make_instr(s, w, 1, 128 + 4 * (2 * w + j), 2);
          b.latency = 30;
          busy.push_back(b);
          offer(b);
        end
      end
      wait_token(ld1);
      x = cycle + 24;
      release_return(ld1, x);
      wait_until(x - 3);
      for (int w = 1; w <= 6; w++) hold_warp[s * WARPS + w] = 0;
      expect_issue_at(ld2, x + 4, "second load");
      ra = make_instr(s, 0, 0, -1, 0, reader_a);
      rb = make_instr(s, 0, 0, -1, 0, reader_b);
      offer(ra, ld2.issue_cycle + 20);
      offer(rb, ld2.issue_cycle + 21);
      wait_issue(ra);
      wait_issue(rb);
      wait_all_issued(busy);
    endtask

    // A lookup that waits on a token in every slot, then instructions that name fewer registers.
    task h_stale_slots(int s);
      Instr ld;
      Instr list[$];
      ld = make_instr(s, 0, 1, 8, 2);
      ld.hold = 1;
      offer(ld);
      wait_token(ld);
      wait_cycles(2);
      list.push_back(make_instr(s, 0, 0, 8, 2, 9, 10, 11));
      list.push_back(make_instr(s, 1, 0, -1, 0));
      list.push_back(make_instr(s, 2, 0, -1, 0, 1, 33, 65));
      list.push_back(make_instr(s, 3, 0, 130, 0));
      list.push_back(make_instr(s, 4, 0, -1, 0, 2, 98));
      foreach (list[k]) offer(list[k]);
      for (int k = 1; k < list.size(); k++) wait_issue(list[k]);
      release_return(ld, cycle + 2);
      wait_issue(list[0]);
    endtask

    // Low tokens held by long instructions with no destination, so that the
    // cases that follow get tokens 64 and up.
    task fill_low_tokens(int s, int n);
      Instr list[$];
      for (int k = 0; k < n; k++) begin
        Instr i;
        i = make_instr(s, k % WARPS, 1, -1, 0);
        i.hold = 1;
        list.push_back(i);
        offer(i);
      end
      foreach (list[k]) wait_token(list[k]);
    endtask

    task test_hazards();
      for (int s = 0; s < SLICES; s++) auto_issue[s] = 1;
      fork
        h_follower_in_lookup(0);
        h_issue_in_flight(1);
        h_alloc_bypass(2);
        h_return_sweep(3);
        h_others(4);
        h_four_returns(5);
        h_issue_hold(6);
        begin
          h_clear_order(7, 9, 0, 9, 0, 9, 10);
          h_clear_order(7, 9, 0, 8, 2, 9, 11);
          h_clear_order(7, 8, 2, 10, 1, 8, 10);
        end
      join
      // the same cases again with the slices exchanged
      fork
        h_follower_in_lookup(5);
        h_issue_in_flight(6);
        h_alloc_bypass(7);
        h_return_sweep(0);
        h_four_returns(1);
        h_clear_order(2, 20, 1, 20, 2, 21, 23);
        h_offer_at_report(3, 0);
        h_offer_at_report(4, 1);
      join

      // lookups that follow one with every slot waiting
      fork
        h_stale_slots(0);
        h_stale_slots(1);
        h_stale_slots(2);
        h_stale_slots(3);
        h_stale_slots(4);
        h_stale_slots(5);
        h_stale_slots(6);
        h_stale_slots(7);
      join

      // followers and bypasses again with tokens 64 and up
      wait_drained();
      fork
        fill_low_tokens(0, 64);
        fill_low_tokens(1, 64);
        fill_low_tokens(2, 64);
        fill_low_tokens(3, 64);
        fill_low_tokens(4, 64);
        fill_low_tokens(5, 64);
        fill_low_tokens(6, 64);
        fill_low_tokens(7, 64);
      join
      fork
        h_issue_in_flight(0);
        h_issue_in_flight(1);
        h_issue_in_flight(2);
        h_issue_in_flight(3);
        h_issue_in_flight(4);
        h_issue_in_flight(5);
        h_issue_in_flight(6);
        h_issue_in_flight(7);
      join
      fork
        h_alloc_bypass(0);
        h_return_sweep(1);
        h_follower_in_lookup(2);
        h_alloc_bypass(3);
        h_return_sweep(4);
        h_follower_in_lookup(5);
        h_alloc_bypass(6);
        h_return_sweep(7);
      join
      fork
        h_follower_in_lookup(0);
        h_alloc_bypass(1);
        h_return_sweep(2);
        h_follower_in_lookup(3);
        h_alloc_bypass(4);
        h_return_sweep(5);
        h_follower_in_lookup(6);
        h_follower_in_lookup(7);
      join
      for (int s = 0; s < SLICES; s++) release_held(s, tokens, cycle + 2 + s);
      wait_drained();
      check_counters();
    endtask

    // CONFLICTS
    task c_source_destination(int s);
      int cases[16][6];
      // src0 src1 src2 dst size pending
      cases = '{
        '{8, -1, -1, 40, 2, 8},
        '{8, -1, -1, 40, 2, 41},
        '{8, 72, -1, 40, 2, 72},
        '{8, 72, -1, 40, 2, 8},
        '{8, 72, -1, 40, 2, 43},
        '{8, 72, 104, 40, 2, 104},
        '{8, 72, 104, 40, 2, 8},
        '{8, 72, 104, 40, 2, 72},
        '{8, 72, 104, 40, 2, 42},
        '{9, 73, -1, 41, 0, 73},
        '{10, 74, 106, 42, 0, 106},
        '{11, 75, -1, 43, 0, 11},
        '{8, 12, -1, 16, 0, 12},
        '{8, 41, 74, 107, 0, 74},
        '{8, 40, 72, -1, 0, 40},
        '{8, 40, 13, 45, 0, 45}
      };
      for (int g = 0; g < 4; g++) begin
        Instr list[$];
        for (int k = 0; k < 4; k++) begin
          int c;
          Instr p;
          Instr x;
          c = g * 4 + k;
          p = make_instr(s, k, 1, cases[c][5], 0);
          p.latency = 30 + 3 * k;
          x = make_instr(s, k, 0, cases[c][3], cases[c][4], cases[c][0], cases[c][1], cases[c][2]);
          list.push_back(p);
          list.push_back(x);
          list.push_back(plain_instr(s, 4 + k));
        end
        foreach (list[k]) offer(list[k]);
        wait_all_issued(list);
      end
    endtask

    // Intake stalls of a given number of extra read cycles, with offers back to back.
    task c_stall(int s, int extra, int pattern);
      int ks[$];
      Instr list[$];
      int n;
      int left;
      left = extra;
      while (left > 0) begin
        int k;
        k = (left >= 3) ? 4 : left + 1;
        ks.push_back(k);
        left = left - (k - 1);
      end
      n = 0;
      for (int j = 0; j < 4; j++) begin
        list.push_back(plain_instr(s, n % WARPS));
        n++;
      end
      foreach (ks[j]) begin
        list.push_back(conflict_instr(s, n % WARPS, ks[j]));
        n++;
        if (pattern == 1) begin
          list.push_back(plain_instr(s, n % WARPS));
          n++;
        end
      end
      for (int j = 0; j < 14; j++) begin
        list.push_back(plain_instr(s, n % WARPS));
        n++;
      end
      foreach (list[k]) offer(list[k]);
      wait_all_issued(list);
    endtask

    task test_conflicts();
      int done_count;
      for (int s = 0; s < SLICES; s++) auto_issue[s] = 1;
      done_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        fork
          automatic int ss = s;
          begin
            c_source_destination(ss);
            done_count++;
          end
        join_none
      end
      while (done_count < SLICES) @(cycle_done);
      wait_drained();
      check_counters();
    endtask

    // STALLS
    // Every slice runs out of tokens and gets them back a few at a time, with issues offered back to back.
    task s_alloc_stalls(int s);
      auto_issue[s] = 1;
      long_share[s] = 100;
      hold_share[s] = 100;
      auto_intake[s] = 1;
      wait_alloc_low(s, 12, 800);
      for (int b = 1; b <= 8; b++) begin
        release_held(s, b, cycle + 1);
        wait_cycles(24 + 2 * s);
      end
      auto_intake[s] = 0;
      hold_share[s] = 0;
      release_all_held(s);
    endtask

    task test_stalls();
      int done_count;
      for (int s = 0; s < SLICES; s++) auto_issue[s] = 1;

      // intake stalls of one to eight extra read cycles in every slice
      for (int round = 0; round < 2; round++) begin
        done_count = 0;
        for (int s = 0; s < SLICES; s++) begin
          fork
            automatic int ss = s;
            automatic int rr = round;
            begin
              for (int k = 0; k < 8; k++) c_stall(ss, (ss + k) % 8 + 1, rr);
              done_count++;
            end
          join_none
        end
        while (done_count < SLICES) @(cycle_done);
      end

      // enough four-cycle lookups back to back to carry INTAKE_STALLS past 255
      done_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        fork
          automatic int ss = s;
          begin
            Instr list[$];
            for (int k = 0; k < 96; k++) begin
              list.push_back(conflict_instr(ss, k % WARPS, 4));
              offer(list[k]);
            end
            wait_all_issued(list);
            done_count++;
          end
        join_none
      end
      while (done_count < SLICES) @(cycle_done);
      wait_drained();
      for (int s = 0; s < SLICES; s++) begin
        $display("bench: slice %0d INTAKE_STALLS %0d to %0d", s, count_lo[s * KINDS + K_INTAKE], count_hi[s * KINDS + K_INTAKE]);
      end
      check_counters();

      // allocation stalls of different lengths
      done_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        fork
          automatic int ss = s;
          begin
            s_alloc_stalls(ss);
            done_count++;
          end
        join_none
      end
      while (done_count < SLICES) @(cycle_done);
      wait_drained();
      check_counters();
    endtask

    // TOKENS
    task wait_alloc_low(int s, int cycles, int limit);
      int run;
      int start;
      run = 0;
      start = cycle;
      while (run < cycles && cycle - start < limit) begin
        @(cycle_done);
        if (seen_alloc_ready[s] === 1'b0) run++;
        else run = 0;
      end
      if (run < cycles) fail($sformatf("alloc_ready[%0d] did not drop with the tokens held", s));
    endtask

    task release_all_held(int s);
      int start;
      start = cycle;
      while ((held_count(s) != 0 || !slice_idle(s)) && cycle - start < 3000) begin
        release_held(s, 4, cycle + 1);
        @(cycle_done);
      end
    endtask

    task t_exhaust(int s);
      Instr stale[$];
      Instr r1;
      Instr r2;
      auto_issue[s] = 1;

      // short loads leave entries behind in warp 7
      for (int j = 0; j < 4; j++) begin
        Instr ld;
        ld = make_instr(s, 7, 1, 4 * j, 2);
        ld.latency = 1 + j;
        stale.push_back(ld);
        offer(ld);
      end
      foreach (stale[k]) begin
        wait_issue(stale[k]);
        wait_token(stale[k]);
      end
      wait_cycles(12);

      // every token taken
      auto_warps[s] = 8'h7F;
      long_share[s] = 100;
      hold_share[s] = 100;
      auto_intake[s] = 1;
      wait_alloc_low(s, 40, 800);
      $display("bench: slice %0d allocation stopped with %0d of %0d tokens outstanding", s, outstanding[s], tokens);

      // readers of the old registers while all tokens belong to others
      r1 = make_instr(s, 7, 0, 15, 0, 0, 5, 10);
      r2 = make_instr(s, 7, 0, 3, 0, 4, 9, 14);
      offer(r1);
      offer(r2);
      wait_cycles(30);

      // tokens come back a few at a time
      for (int b = 1; b <= 8; b++) begin
        release_held(s, b, cycle + 1);
        wait_cycles(40);
      end
      auto_intake[s] = 0;
      hold_share[s] = 0;
      release_all_held(s);
      wait_issue(r1);
      wait_issue(r2);
    endtask

    task t_short_latency(int s, int cycles);
      long_share[s] = 70;
      fixed_latency[s] = 1;
      auto_issue[s] = 1;
      auto_intake[s] = 1;
      wait_cycles(cycles);
      auto_intake[s] = 0;
      wait_slice_idle(s);
    endtask

    task t_four_per_cycle(int s);
      int start;
      long_share[s] = 100;
      hold_share[s] = 100;
      auto_issue[s] = 1;
      auto_intake[s] = 1;
      start = cycle;
      while (held_count(s) < 40 && cycle - start < 600) @(cycle_done);
      auto_intake[s] = 0;
      hold_share[s] = 0;
      release_held(s, 40, cycle + 2);
      wait_cycles(20);
      release_all_held(s);
    endtask

    // Long instructions of the given warps take tokens, held until released, until alloc_ready
    // stays 0. Every warp is then held and any refused automatic issue is withdrawn.
    task fill_tokens(int s, logic [7:0] warps);
      auto_issue[s] = 1;
      auto_warps[s] = warps;
      long_share[s] = 100;
      hold_share[s] = 100;
      auto_intake[s] = 1;
      wait_alloc_low(s, 20, 800);
      auto_intake[s] = 0;
      hold_share[s] = 0;
      for (int w = 0; w < WARPS; w++) hold_warp[s * WARPS + w] = 1;
      auto_issue[s] = 0;
      wait_cycles(2);
      auto_issue[s] = 1;
    endtask

    task unfill_tokens(int s);
      for (int w = 0; w < WARPS; w++) hold_warp[s * WARPS + w] = 0;
      auto_warps[s] = 8'hFF;
      long_share[s] = 49;
      release_all_held(s);
    endtask

    // A ready load heads warp 0 while fewer than five tokens are free, and B reads its destination.
    task t_full_head(int s);
      Instr a;
      Instr b;
      int lane;
      int free;
      lane = s * WARPS;
      fill_tokens(s, 8'hFE);
      a = make_instr(s, 0, 1, 40, 0);
      a.hold = 1;
      b = make_instr(s, 0, 0, 44, 0, 40);
      offer(a);
      offer(b);
      wait_head(a);
      free = tokens - outstanding[s] - token_instr[s].size();
      if (free >= ALLOC_FREE) fail($sformatf("bench: slice %0d has %0d tokens free after the fill", s, free));
      fork
        begin
          while (b.issue_cycle < 0) begin
            int c;
            @(cycle_done);
            c = cycle - 1;
            if (a.issue_cycle >= 0 && c > a.issue_cycle && (a.return_cycle < 0 || c < a.return_cycle + 4)
                && seen_warp_ready[lane] !== 1'b0) begin
              fail($sformatf("bench: slice %0d warp 0 shown ready in cycle %0d before its load returned", s, c));
            end
          end
        end
      join_none

      // the scheduler offers A's issue, which waits while alloc_ready is 0
      hold_warp[lane] = 0;
      wait_cycles(40);
      if (a.issue_cycle >= 0) fail($sformatf("bench: slice %0d took an issue with %0d tokens free", s, free));
      if (issuing[s] == null || issuing[s].warp != 0) fail($sformatf("bench: slice %0d issue of warp 0 not offered", s));
      $display("bench: slice %0d held the issue of a ready load for 40 cycles with %0d tokens free", s, free);

      // tokens back, then A issues and B waits for A's return
      release_held(s, 8, cycle + 1);
      wait_issue(a);
      wait_token(a);
      wait_cycles(30);
      if (b.issue_cycle >= 0) fail($sformatf("bench: slice %0d follower issued before its load returned", s));
      release_return(a, cycle + 2);
      wait_issue(b);
      unfill_tokens(s);
    endtask

    // X and Y issue back to back with exactly five tokens free, so their tokens are told apart by order
    // only. Their returns come back in the other order and each wakes only its own warp.
    task t_back_to_back(int s);
      Instr x;
      Instr y;
      Instr fx;
      Instr fy;
      int free;
      int start;
      int at;
      fill_tokens(s, 8'hF9);
      x = make_instr(s, 1, 1, 8, 0);
      x.hold = 1;
      y = make_instr(s, 2, 1, 8, 0);
      y.hold = 1;
      fx = make_instr(s, 1, 0, 12, 0, 8);
      fy = make_instr(s, 2, 0, 13, 0, 8);
      offer(x);
      offer(fx);
      offer(y);
      offer(fy);
      wait_head(x);
      wait_head(y);

      // tokens back up to the threshold
      free = tokens - outstanding[s] - token_instr[s].size();
      release_held(s, ALLOC_FREE - free, cycle + 1);
      start = cycle;
      while (!(seen_alloc_ready[s] === 1'b1) && cycle - start < 300) @(cycle_done);
      if (seen_alloc_ready[s] !== 1'b1) fail($sformatf("bench: alloc_ready[%0d] did not rise", s));
      at = cycle + 1;
      issue(s, 1, at, 0, 1);
      issue(s, 2, at, 0, 1);
      wait_token(x);
      wait_token(y);
      if (x.issue_cycle != at || y.issue_cycle != at + 1) begin
        fail($sformatf("bench: slice %0d long issues in cycles %0d and %0d, planned %0d and %0d", s, x.issue_cycle,
                       y.issue_cycle, at, at + 1));
      end
      if (x.token_cycle != x.issue_cycle + ISSUE_DELAY || y.token_cycle != y.issue_cycle + ISSUE_DELAY) begin
        fail($sformatf("bench: slice %0d tokens in cycles %0d and %0d for issues in %0d and %0d", s, x.token_cycle,
                       y.token_cycle, x.issue_cycle, y.issue_cycle));
      end
      $display("bench: slice %0d gave tokens %0d and %0d to back-to-back issues with %0d free", s, x.token, y.token,
               ALLOC_FREE);

      // Y returns first, with one held token to bring alloc_ready back for Y's follower
      release_return(y, cycle + 2);
      release_held(s, 1, cycle + 2);
      wait_issue(fy);
      wait_cycles(10);
      if (fx.issue_cycle >= 0) fail($sformatf("bench: slice %0d warp 1 woke on the return of warp 2's token", s));
      release_return(x, cycle + 2);
      wait_issue(fx);
      unfill_tokens(s);
    endtask

    task test_tokens();
      recent_percent = 60;
      for (int s = 3; s < SLICES; s++) begin
        long_share[s] = 49;
        auto_issue[s] = 1;
        auto_intake[s] = 1;
      end
      fork
        t_exhaust(0);
        t_short_latency(1, 700);
        t_four_per_cycle(2);
      join
      for (int s = 3; s < SLICES; s++) auto_intake[s] = 0;
      wait_drained();
      fork
        t_full_head(3);
        t_full_head(4);
        t_back_to_back(5);
        t_back_to_back(6);
      join
      wait_drained();
      check_counters();
    endtask

    // ERRORS
    task e_stray(int s);
      int t;
      wait_slice_idle(s);
      wait_cycles(8);
      t = free_token(s);
      inject_return(s, t, cycle + 2);
      wait_cycles(4);
    endtask

    task e_duplicate(int s, int spread);
      Instr ld;
      Instr f;
      int x;
      ld = make_instr(s, 0, 1, 33, 0);
      ld.hold = 1;
      f = make_instr(s, 0, 0, -1, 0, 33);
      offer(ld);
      offer(f);
      wait_token(ld);
      wait_cycles(5);
      x = cycle + 2;
      ld.released = 1;
      inject_return(s, ld.token, x, 1);
      inject_return(s, ld.token, x + spread, 3);
      wait_issue(f);
    endtask

    task e_four_mixed(int s);
      Instr ld;
      Instr f;
      int x;
      int b;
      int c;
      ld = make_instr(s, 2, 1, 70, 1);
      ld.hold = 1;
      f = make_instr(s, 2, 0, -1, 0, 71);
      offer(ld);
      offer(f);
      wait_token(ld);
      wait_cycles(5);
      b = free_token(s, ld.token);
      c = free_token(s, b);
      while (c == b || c == ld.token) c = (c + 1) % tokens;
      x = cycle + 2;
      ld.released = 1;
      inject_return(s, ld.token, x, 0);
      inject_return(s, b, x, 1);
      inject_return(s, ld.token, x, 2);
      inject_return(s, c, x, 3);
      wait_issue(f);
    endtask

    task e_rule_intake(int s);
      Instr ld;
      Instr f;
      Instr third;
      hold_warp[s * WARPS] = 1;
      ld = make_instr(s, 0, 1, 90, 0);
      ld.latency = 20;
      f = make_instr(s, 0, 0, -1, 0, 90);
      offer(ld);
      offer(f);
      wait_intake(f);
      wait_cycles(10);
      third = make_instr(s, 0, 0, 91, 0, 92);
      third.violate = 1;
      offer(third);
      wait_intake(third);
      if (!third.dropped) fail("bench: third instruction was not counted as a rule break");
      wait_cycles(10);
      issue(s, 0, 0, 0, 1);
      wait_issue(f);
    endtask

    task e_rule_not_ready(int s, bit long_head);
      Instr ld;
      Instr f;
      ld = make_instr(s, 0, 1, 60, 0);
      ld.hold = 1;
      f = make_instr(s, 0, long_head, 61, 0, 60);
      f.latency = 12;
      offer(ld);
      offer(f);
      wait_token(ld);
      wait_cycles(25);
      issue(s, 0, 0, 1);
      wait_issue(f);
      wait_cycles(10);
      release_return(ld, cycle + 2);
      wait_cycles(10);
    endtask

    task e_rule_empty(int s);
      IssueRequest r;
      Instr a;
      Instr b;
      wait_slice_idle(s);
      wait_cycles(10);
      issue(s, 3, 0, 1);
      wait_cycles(12);
      a = plain_instr(s, 3);
      b = plain_instr(s, 3);
      offer(a);
      offer(b);
      wait_issue(a);
      wait_issue(b);
    endtask

    // Intakes in the cycle of an issue. An offer to a warp with two instructions in the tracker breaks
    // rule 1 in the cycle of that warp's own issue too, but the issue frees a row before the offer reaches
    // the slice, so it is taken. Beside another warp's issue it is dropped and flagged. An offer to a
    // warp with one instruction keeps the rule.
    task e_same_cycle(int s);
      Instr a[3];
      Instr b[3];
      Instr c;
      Instr d[2];
      IssueRequest ra;
      IssueRequest rc;
      IssueRequest rd;
      for (int w = 1; w <= 4; w++) hold_warp[s * WARPS + w] = 1;
      for (int k = 0; k < 3; k++) begin
        a[k] = plain_instr(s, 1);
        b[k] = plain_instr(s, 2);
      end
      a[2].paired = 1;
      b[2].violate = 1;
      c = plain_instr(s, 3);
      d[0] = plain_instr(s, 4);
      d[1] = plain_instr(s, 4);
      d[1].paired = 1;
      offer(a[0]);
      offer(a[1]);
      offer(b[0]);
      offer(b[1]);
      offer(c);
      offer(d[0]);
      wait_intake(d[0]);
      wait_cycles(12);

      ra = new();
      ra.warp = 1;
      ra.at = cycle + 2;
      ra.unhold = 1;
      issue_q[s].push_back(ra);
      offer(a[2], ra.at);
      wait_intake(a[2]);
      wait_cycles(4);
      if (a[2].intake_cycle != ra.issue_cycle) fail($sformatf("bench: slice %0d warp 1 intake in cycle %0d, issue in %0d",
                                                               s, a[2].intake_cycle, ra.issue_cycle));
      if (a[2].dropped) fail($sformatf("bench: slice %0d intake beside its warp's issue counted as a rule break", s));

      rc = new();
      rc.warp = 3;
      rc.at = cycle + 2;
      rc.unhold = 1;
      issue_q[s].push_back(rc);
      offer(b[2], rc.at);
      wait_intake(b[2]);
      wait_cycles(4);
      if (b[2].intake_cycle != rc.issue_cycle) fail($sformatf("bench: slice %0d warp 2 intake in cycle %0d, issue in %0d",
                                                               s, b[2].intake_cycle, rc.issue_cycle));
      if (!b[2].dropped) fail($sformatf("bench: slice %0d third instruction of warp 2 was not counted as a rule break", s));

      rd = new();
      rd.warp = 4;
      rd.at = cycle + 2;
      rd.unhold = 1;
      issue_q[s].push_back(rd);
      offer(d[1], rd.at);
      wait_intake(d[1]);
      wait_cycles(4);
      if (d[1].intake_cycle != rd.issue_cycle) fail($sformatf("bench: slice %0d warp 4 intake in cycle %0d, issue in %0d",
                                                               s, d[1].intake_cycle, rd.issue_cycle));

      hold_warp[s * WARPS + 2] = 0;
      wait_issue(a[2]);
      wait_issue(b[1]);
      wait_issue(d[1]);
    endtask

    // An offer with both of its warp's instructions in the tracker, k cycles after the issue of one and
    // before its report. It breaks rule 1 but reaches the slice after the row is free.
    task e_offer_before_report(int s, int w, int k);
      Instr a;
      Instr b;
      Instr c;
      int lane;
      int at;
      lane = s * WARPS + w;
      hold_warp[lane] = 1;
      a = plain_instr(s, w);
      b = plain_instr(s, w);
      c = plain_instr(s, w);
      c.violate = 1;
      offer(a);
      offer(b);
      wait_head(a);
      wait_cycles(8);
      at = cycle + 2;
      issue(s, w, at);
      offer(c, at + k);
      wait_intake(c);
      if (a.issue_cycle != at || c.intake_cycle != at + k) begin
        fail($sformatf("bench: slice %0d issue in cycle %0d and offer in %0d, planned %0d and %0d", s, a.issue_cycle,
                       c.intake_cycle, at, at + k));
      end
      if (c.dropped) fail($sformatf("bench: slice %0d offer before the report predicted as dropped", s));
      hold_warp[lane] = 0;
      wait_issue(b);
      wait_issue(c);
    endtask

    // A second issue of a warp k cycles after the first, while the top holds its bit at 0. The new head
    // is ready, so no rule error, and the bit must stay 0 until the second issue is reported.
    task e_issue_in_hold(int s, int w, int k);
      Instr a;
      Instr b;
      int lane;
      int at;
      lane = s * WARPS + w;
      hold_warp[lane] = 1;
      a = plain_instr(s, w);
      b = plain_instr(s, w);
      offer(a);
      offer(b);
      wait_head(a);
      wait_cycles(8);
      at = cycle + 2;
      issue(s, w, at);
      issue(s, w, at + k, 1);
      wait_issue(b);
      if (a.issue_cycle != at || b.issue_cycle != at + k) begin
        fail($sformatf("bench: slice %0d issues in cycles %0d and %0d, planned %0d and %0d", s, a.issue_cycle,
                       b.issue_cycle, at, at + k));
      end
      wait_cycles(ISSUE_DELAY + 2);
      hold_warp[lane] = 0;
    endtask

    task test_errors();
      for (int s = 0; s < SLICES; s++) auto_issue[s] = 1;

      // return errors
      fork
        e_stray(0);
        e_duplicate(1, 0);
        e_four_mixed(2);
        e_duplicate(3, 1);
      join
      begin
        int x;
        wait_slice_idle(6);
        wait_slice_idle(7);
        x = cycle + 3;
        inject_return(6, free_token(6), x, 2);
        inject_return(7, free_token(7), x, 0);
        wait_cycles(6);
      end
      wait_drained();
      check_counters();

      // rule errors
      fork
        e_rule_intake(3);
        e_rule_not_ready(4, 1);
        e_rule_not_ready(6, 0);
        e_rule_empty(5);
        e_offer_before_report(0, 2, 1);
        e_offer_before_report(1, 5, 3);
        e_offer_before_report(2, 6, 2);
        e_issue_in_hold(7, 1, 1);
      join
      fork
        e_issue_in_hold(0, 3, 2);
        e_issue_in_hold(1, 4, 3);
      join
      wait_drained();
      check_counters();

      // intake and issue in one cycle
      fork
        e_same_cycle(0);
        e_same_cycle(1);
        e_same_cycle(2);
        e_same_cycle(3);
        e_same_cycle(4);
        e_same_cycle(5);
        e_same_cycle(6);
        e_same_cycle(7);
      join
      wait_drained();
      check_counters();

      // count_clear clears the counts and the sticky bits
      wait_cycles(2 * CTRL_WINDOW);
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      read_status();
      check_counters();
      reg_write(12'h004, 32'h1);
      check_counters();
    endtask

    // CORE RESET
    task traffic_with_full_slice(int full, int cycles);
      int start;
      set_auto(1, 1);
      long_share[full] = 100;
      hold_share[full] = 100;
      start = cycle;
      fork
        wait_cycles(cycles);
        while (cycle - start < cycles - 40) begin
          read_status();
          repeat (12) @(hcycle_done);
        end
      join
    endtask

    task first_transfer_after_sweep();
      Instr first[SLICES];
      for (int s = 0; s < SLICES; s++) begin
        first[s] = make_instr(s, 1, 0, 40, 0, 1, 2);
        offer(first[s]);
      end
      fork
        core_reset_release();
        begin
          AhbTransfer r;
          wait (core_rst_n === 1'b1);
          r = new();
          r.write = 1;
          r.kind = AHB_SNAPSHOT;
          r.addr = 12'h004;
          r.wdata = {29'd0, 1'b1, control_clear, control_enable};
          r.expect_resp = RESP_ANY;
          ahb_go(r);
        end
      join
      wait_live();
      for (int s = 0; s < SLICES; s++) begin
        expect_intake_at(first[s], rise_cycle[s], "first instruction after the sweep");
        auto_issue[s] = 1;
      end
    endtask

    // RETURN ERRORS UP TO THE CORE RESET
    // Stray returns raise ret_error in four slices in every cycle until core_rst_n falls, so
    // that the last errors are still on their way to the counters when the reset arrives. The
    // reset is held longer than the counter windows, and no return comes after it. A core reset
    // clears the counters and both sticky STATUS bits, so with counting enabled throughout,
    // STATUS bit 1 must read 0 after the release and every RET_ERRORS 0 at the next snapshot.
    task r_errors_at_reset(int first);
      int token[4];
      bit stop;
      logic [31:0] d;

      reg_write(12'h004, 32'h1);
      wait_cycles(2 * CTRL_WINDOW);
      for (int p = 0; p < 4; p++) token[p] = free_token(first + p);
      stop = 0;
      fork
        while (!stop) begin
          for (int p = 0; p < 4; p++) inject_return(first + p, token[p], cycle, p);
          @(cycle_done);
        end
        begin
          wait_cycles(20);
          @(posedge core_clk);
          #(core_period * 0.3);
          -> core_reset_kick;
          stop = 1;
        end
      join
      wait_cycles(2 * CTRL_WINDOW + 8);
      core_reset_release();
      wait_live();
      wait_cycles(STATUS_LAG);

      reg_read(12'h008, d, RESP_OKAY);
      if (d[2:0] !== 3'b000) begin
        fail($sformatf("STATUS reads 0x%08h after a core reset with no return since, expected bits 2:0 at 0", d));
      end
      snap();
      for (int s = 0; s < SLICES; s++) begin
        reg_read(12'(32'h108 + 32'h20 * s), d, RESP_OKAY);
        if (d !== 32'd0) begin
          fail($sformatf("RET_ERRORS(%0d) reads %0d after a core reset with no return since, expected 0", s, d));
        end
      end
    endtask

    task test_core_reset();
      int normal_rise;
      bit e;
      logic [31:0] d;

      // mid-traffic core reset with the tokens of slice 2 all outstanding
      traffic_with_full_slice(2, 400);
      core_reset_assert();
      fork
        begin
          for (int k = 0; k < 24; k++) inject_return(draw(0, 7), draw(0, tokens - 1), cycle + 4 + 4 * k, draw(0, 3));
          wait_cycles(130);
        end
        begin
          #(20.0);
          read_status();
          reg_read(12'h148, d);
          reg_write(12'h100, 32'h0);
          snapshot(RESP_ERROR, e);
          reg_read(12'h000, d);
          reg_read(12'h004, d);
          reg_read(12'h00C, d);
        end
      join
      first_transfer_after_sweep();

      // new tokens in slice 2, then a stray return of an old one
      set_auto(1, 1);
      long_share[2] = 100;
      wait_cycles(200);
      snap();
      read_held_all();
      read_status();
      auto_intake[2] = 0;
      wait_slice_idle(2);
      wait_cycles(6);
      inject_return(2, free_token(2), cycle + 2);
      wait_cycles(100);
      stop_auto();
      wait_drained();
      check_counters();

      // a snapshot waiting when the core reset arrives
      set_auto(1, 1);
      wait_cycles(150);
      begin
        AhbTransfer r;
        r = new();
        r.write = 1;
        r.kind = AHB_SNAPSHOT;
        r.addr = 12'h004;
        r.wdata = {29'd0, 1'b1, control_clear, control_enable};
        r.core_reset_in_data = 1;
        r.expect_resp = RESP_ERROR;
        ahb_go(r);
      end
      wait_cycles(60);
      read_status();
      first_transfer_after_sweep();
      normal_rise = rise_cycle[0] - release_cycle;
      set_auto(1, 1);
      wait_cycles(300);

      // Test mode bypasses the reset synchronizer, so the release reaches the core two cycles sooner.
      // The reset comes with a second snapshot that still waits for the first one's answer to fall.
      test_mode = 1'b1;
      begin
        AhbTransfer first;
        AhbTransfer second;
        first = new_req(1, 12'h004, {29'd0, 1'b1, control_clear, control_enable}, AHB_SNAPSHOT);
        first.expect_resp = RESP_OKAY;
        second = new_req(1, 12'h004, {29'd0, 1'b1, control_clear, control_enable}, AHB_SNAPSHOT);
        second.core_reset_in_data = 1;
        second.expect_resp = RESP_ERROR;
        ahb_q.push_back(first);
        ahb_q.push_back(second);
        wait (second.done);
      end
      wait_cycles(60);
      first_transfer_after_sweep();
      $display("bench: intake_ready rose %0d cycles after the core reset, %0d with the synchronizer bypassed",
               normal_rise, rise_cycle[0] - release_cycle);
      if (rise_cycle[0] - release_cycle != normal_rise - 2) begin
        fail("bench: scan_mode did not bypass the reset synchronizer");
      end
      test_mode = 1'b0;
      stop_auto();
      wait_drained();
      check_counters();

      // return errors in the last cycles before the core reset, in slices 0 to 3, then 4 to 7
      r_errors_at_reset(0);
      r_errors_at_reset(4);
      check_counters();
    endtask

    // CORE RESET AT THE REGISTERS
    // RET_ERRORS(0) rises in every cycle from stray returns while 0x108 is read in every hclk
    // cycle, and core_rst_n falls fall_ns after the address phase of the seventh read. Each read
    // must give the snapshot's value or ERROR until the AHB side has seen the reset, and 0 after it.
    task r_held_reads(real fall_ns);
      AhbTransfer reads[$];
      AhbTransfer mark;
      logic [31:0] held;
      logic [31:0] d;
      real fall_at;
      bit stop;
      bit reset_seen;
      int token;
      int polls;

      token = free_token(0);
      stop = 0;
      fork
        while (!stop) begin
          inject_return(0, token, cycle, 0);
          @(cycle_done);
        end
        begin
          AhbTransfer r;
          wait_cycles(2 * CTRL_WINDOW);
          r = new_req(1, 12'h004, 32'h5, AHB_SNAPSHOT);
          r.expect_resp = RESP_OKAY;
          ahb_go(r);
          reg_read(12'h108, held, RESP_OKAY);

          // reads back to back, the core reset among them
          for (int k = 0; k < 32; k++) reads.push_back(new_req(0, 12'h108, 32'h0));
          mark = reads[6];
          foreach (reads[k]) ahb_q.push_back(reads[k]);
          while (mark.address_ns == 0.0) @(hcycle_done);
          @(posedge hclk);
          #(fall_ns);
          fall_at = $realtime;
          -> core_reset_kick;
          stop = 1;
          wait_cycles(9);
          core_reset_release();
          foreach (reads[k]) wait (reads[k].done);
        end
      join

      reset_seen = 0;
      foreach (reads[k]) begin
        real at;
        at = reads[k].address_ns + hclk_period / 2.0 - fall_at;
        if (reads[k].error) begin
          reset_seen = 1;
        end else if (!reset_seen && reads[k].rdata !== held) begin
          fail($sformatf("RET_ERRORS(0) read %0d with OKAY, address phase %.2f ns after core_rst_n fell (%.1f ns after an address phase), snapshot %0d",
                         reads[k].rdata, at, fall_ns, held));
        end else if (reset_seen && reads[k].rdata !== 32'd0) begin
          fail($sformatf("RET_ERRORS(0) read %0d with OKAY after an ERROR, address phase %.2f ns after core_rst_n fell, expected 0",
                         reads[k].rdata, at));
        end
      end
      if (!reset_seen) fail($sformatf("no held read ended with ERROR across the core reset at %.2f ns", fall_ns));

      // held registers read 0 once STATUS bit 0 has fallen
      polls = 0;
      d = 32'h1;
      while (d[0] !== 1'b0 && polls < 40) begin
        reg_read(12'h008, d);
        polls++;
      end
      if (d[0] !== 1'b0) fail("STATUS bit 0 stayed 1 after the core reset");
      reg_read(12'h108, d, RESP_OKAY);
      if (d !== 32'd0) fail($sformatf("RET_ERRORS(0) reads %0d after the core reset, expected 0", d));
      wait_live();
    endtask

    task test_reset_reads();
      for (int k = 0; k < 10; k++) r_held_reads(0.2 + 0.2 * k);
      check_counters();
    endtask

    // A snapshot write that waits for the answer of the snapshot before it, with core_rst_n falling
    // hcycles into its data phase. It must end with ERROR and leave CONTROL and the counting alone.
    task r_snapshot_cut(logic [31:0] value, int hcycles);
      AhbTransfer first;
      AhbTransfer second;
      int token;

      reg_write(12'h004, 32'h1);
      wait_cycles(2 * CTRL_WINDOW);
      first = new_req(1, 12'h004, 32'h5, AHB_SNAPSHOT);
      first.expect_resp = RESP_OKAY;
      second = new_req(1, 12'h004, value, AHB_SNAPSHOT);
      second.core_reset_in_data = 1;
      second.core_reset_hcycles = hcycles;
      second.expect_resp = RESP_ERROR;
      ahb_q.push_back(first);
      ahb_q.push_back(second);
      wait (second.done);
      expect_read(12'h004, 32'h1);
      wait_cycles(4);
      core_reset_release();
      wait_live();

      // counting goes on after the reset
      token = free_token(3);
      for (int k = 0; k < 5; k++) inject_return(3, token, cycle + 2 + 3 * k);
      wait_cycles(30);
      check_counters();
    endtask

    task test_snapshot_reset();
      logic [31:0] values[3];
      values = '{32'h7, 32'h4, 32'h6};
      foreach (values[v]) begin
        for (int d = 0; d < 4; d++) r_snapshot_cut(values[v], d);
      end
    endtask

    // AHB RESET
    task bus_reset_with(int hcycles, ref AhbTransfer after[$]);
      @(hcycle_done);
      hresetn_next = 1'b0;
      repeat (hcycles) @(hcycle_done);
      foreach (after[k]) ahb_q.push_back(after[k]);
      hresetn_next = 1'b1;
      foreach (after[k]) wait (after[k].done);
    endtask

    function AhbTransfer new_req(bit write, logic [11:0] addr, logic [31:0] data, int kind = AHB_NORMAL);
      AhbTransfer r;
      r = new();
      r.write = write;
      r.addr = addr;
      r.wdata = data;
      r.kind = kind;
      return r;
    endfunction

    task test_ahb_reset();
      AhbTransfer after[$];
      AhbTransfer r;

      // bus reset alone in mid-traffic, counting disabled before it
      conflict_percent = 20;
      set_auto(1, 1);
      wait_cycles(100);
      reg_write(12'h004, 32'h0);
      wait_cycles(80);
      after.push_back(new_req(1, 12'h004, 32'h3));
      after.push_back(new_req(0, 12'h004, 32'h0));
      bus_reset_with(30, after);
      if (after[1].rdata !== 32'h3) begin
        fail($sformatf("CONTROL reads 0x%08h after the write in the first cycle",
                       after[1].rdata));
      end
      wait_cycles(2 * CTRL_WINDOW);
      reg_write(12'h004, 32'h1);
      wait_cycles(300);
      snap();
      read_held_all();
      stop_auto();
      conflict_percent = 0;
      wait_drained();
      check_counters();

      // bus reset in the middle of a snapshot, stalls meanwhile, a snapshot in the first cycle after
      for (int s = 0; s < SLICES; s++) auto_issue[s] = 1;
      r = new_req(1, 12'h004, {29'd0, 1'b1, control_clear, control_enable}, AHB_SNAPSHOT);
      r.bus_reset_in_data = 1;
      ahb_go(r);
      if (!r.aborted) fail("bench: snapshot was not cut by the bus reset");
      c_stall(4, 8, 0);
      c_stall(5, 3, 1);
      wait_cycles(3 * CTRL_WINDOW);
      after.delete();
      after.push_back(new_req(1, 12'h004, {29'd0, 1'b1, control_clear, control_enable}, AHB_SNAPSHOT));
      after[0].expect_resp = RESP_OKAY;
      foreach (after[k]) ahb_q.push_back(after[k]);
      @(hcycle_done);
      hresetn_next = 1'b1;
      wait (after[0].done);
      read_held_all();
      flush_checks();

      // bus reset in a read, then a read in the first cycle after
      r = new_req(0, 12'h000, 32'h0);
      r.bus_reset_in_data = 1;
      ahb_go(r);
      repeat (6) @(hcycle_done);
      after.delete();
      after.push_back(new_req(0, 12'h000, 32'h0));
      after.push_back(new_req(0, 12'h00C, 32'h0));
      foreach (after[k]) ahb_q.push_back(after[k]);
      @(hcycle_done);
      hresetn_next = 1'b1;
      foreach (after[k]) wait (after[k].done);

      // bus reset while count_clear is set, counting resumes with the reset value
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      after.delete();
      after.push_back(new_req(0, 12'h004, 32'h0));
      bus_reset_with(10, after);
      c_stall(6, 5, 0);
      c_stall(7, 2, 1);
      check_counters();
    endtask

    // REGISTERS
    task expect_read(logic [11:0] addr, logic [31:0] value);
      logic [31:0] d;
      reg_read(addr, d);
      if (d !== value) fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", addr, d, value));
    endtask

    task test_registers();
      int done_count;
      AhbTransfer list[$];
      logic [11:0] unmapped[12];
      int x;

      // reset values
      expect_read(12'h000, ID_VALUE);
      expect_read(12'h004, 32'h1);
      expect_read(12'h008, 32'h0);
      expect_read(12'h00C, {20'd0, 4'd8, 8'(tokens)});
      read_held_all();

      // CONTROL and the fields that are ignored
      reg_write(12'h004, 32'h3);
      expect_read(12'h004, 32'h3);
      reg_write(12'h004, 32'hFFFF_FFF8);
      expect_read(12'h004, 32'h0);
      reg_write(12'h007, 32'h0000_0001);
      expect_read(12'h005, 32'h1);
      expect_read(12'h003, ID_VALUE);
      reg_write(12'h000, 32'hFFFF_FFFF);
      reg_write(12'h008, 32'hFFFF_FFFF);
      reg_write(12'h00C, 32'hFFFF_FFFF);
      reg_write(12'h104, 32'hFFFF_FFFF);
      expect_read(12'h000, ID_VALUE);
      expect_read(12'h00C, {20'd0, 4'd8, 8'(tokens)});
      expect_read(12'h008, 32'h0);
      expect_read(12'h004, 32'h1);

      // unmapped addresses
      unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h114, 12'h118, 12'h11C,
                   12'h1F4, 12'h1FC, 12'h200, 12'h204, 12'h800, 12'hFFC};
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hA5A5_5A5A);
        expect_read(unmapped[k], 32'h0);
      end
      expect_read(12'h004, 32'h1);

      // transfers that are not taken
      list.delete();
      list.push_back(new_req(1, 12'h004, 32'h2, AHB_NO_SEL));
      list.push_back(new_req(1, 12'h004, 32'h2, AHB_IDLE));
      list.push_back(new_req(1, 12'h004, 32'h2, AHB_BUSY));
      list.push_back(new_req(1, 12'h004, 32'h2, AHB_WAIT));
      foreach (list[k]) ahb_go(list[k]);
      expect_read(12'h004, 32'h1);

      // back-to-back transfers
      list.delete();
      list.push_back(new_req(1, 12'h004, 32'h0));
      list.push_back(new_req(0, 12'h004, 32'h0));
      list.push_back(new_req(1, 12'h004, 32'h1));
      list.push_back(new_req(0, 12'h004, 32'h0));
      list.push_back(new_req(0, 12'h000, 32'h0));
      list.push_back(new_req(0, 12'h00C, 32'h0));
      list.push_back(new_req(0, 12'h008, 32'h0));
      foreach (list[k]) ahb_q.push_back(list[k]);
      foreach (list[k]) wait (list[k].done);
      if (list[1].rdata !== 32'h0 || list[3].rdata !== 32'h1) fail("CONTROL read back to back with its write");

      // ALLOC_STALLS: every slice out of tokens, then a known number of refused issue cycles
      for (int s = 0; s < SLICES; s++) begin
        long_share[s] = 100;
        hold_share[s] = 100;
        auto_issue[s] = 1;
        auto_intake[s] = 1;
      end
      for (int s = 0; s < SLICES; s++) wait_alloc_low(s, 20, 600);
      for (int s = 0; s < SLICES; s++) begin
        auto_intake[s] = 0;
        auto_issue[s] = 0;
      end
      wait_cycles(4);
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      reg_write(12'h004, 32'h1);
      wait_cycles(2 * CTRL_WINDOW);
      for (int s = 0; s < SLICES; s++) begin
        IssueRequest r;
        for (int w = 0; w < WARPS; w++) begin
          if (expect_ready[s * WARPS + w]) begin
            r = new();
            r.warp = w;
            r.give_up = 2 + 3 * s;
            issue_q[s].push_back(r);
            break;
          end
        end
      end
      wait_cycles(40);

      // INTAKE_STALLS from conflicts, different in every slice
      for (int s = 0; s < SLICES; s++) begin
        hold_share[s] = 0;
        auto_issue[s] = 1;
      end
      done_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        fork
          automatic int ss = s;
          begin
            release_all_held(ss);
            done_count++;
          end
        join_none
      end
      while (done_count < SLICES) @(cycle_done);
      wait_drained();
      done_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        fork
          automatic int ss = s;
          begin
            c_stall(ss, ss + 1, ss % 2);
            done_count++;
          end
        join_none
      end
      while (done_count < SLICES) @(cycle_done);

      // RET_ERRORS and RULE_ERRORS, different in every slice
      wait_drained();
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k <= s; k++) inject_return(s, free_token(s), cycle + 3 + 10 * k, -1);
        for (int k = 0; k < 8 - s; k++) issue(s, 7, cycle + 5 + 10 * k, 1);
      end
      wait_cycles(120);
      check_counters();

      // counting disabled
      reg_write(12'h004, 32'h0);
      wait_cycles(2 * CTRL_WINDOW);
      fork
        c_stall(0, 4, 0);
        c_stall(3, 2, 0);
      join
      wait_cycles(2 * CTRL_WINDOW);
      begin
        AhbTransfer r;
        r = new_req(1, 12'h004, 32'h4, AHB_SNAPSHOT);
        r.expect_resp = RESP_OKAY;
        ahb_go(r);
      end
      read_held_all();
      flush_checks();
      expect_read(12'h004, 32'h0);

      // counts held at zero while count_clear is 1
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      c_stall(1, 3, 0);
      check_counters();
      expect_read(12'h008, 32'h0);
      reg_write(12'h004, 32'h1);
      wait_cycles(2 * CTRL_WINDOW);

      // CLEAR_HIGH: a number of returns in one cycle per slice
      for (int s = 0; s < SLICES; s++) begin
        auto_issue[s] = 1;
        for (int w = 0; w < 4; w++) begin
          Instr ld;
          ld = make_instr(s, w, 1, 4 * w + 64 * (s % 4), 2);
          ld.hold = 1;
          offer(ld);
        end
      end
      wait_cycles(40);
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      reg_write(12'h004, 32'h1);
      wait_cycles(2 * CTRL_WINDOW);
      x = cycle + 2;
      for (int s = 0; s < SLICES; s++) release_held(s, (s % 4) + 1, x + 2 * s);
      wait_cycles(60);
      check_counters();

      // two snapshots back to back, with reads on either side
      for (int s = 0; s < SLICES; s++) release_held(s, 4, cycle + 2 + s);
      wait_cycles(60);
      list.delete();
      list.push_back(new_req(0, 12'h110, 32'h0));
      list.push_back(new_req(1, 12'h004, 32'h5, AHB_SNAPSHOT));
      list.push_back(new_req(0, 12'h110, 32'h0));
      list.push_back(new_req(1, 12'h004, 32'h5, AHB_SNAPSHOT));
      list.push_back(new_req(0, 12'h170, 32'h0));
      foreach (list[k]) ahb_q.push_back(list[k]);
      foreach (list[k]) wait (list[k].done);
      wait_drained();
      check_counters();

      // CLEAR_HIGH of 64 and more, four slices at a time for the four return ports
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      reg_write(12'h004, 32'h1);
      wait_cycles(2 * CTRL_WINDOW);
      fork
        d_stream(0, tokens, 0);
        d_stream(1, tokens, 0);
        d_stream(2, tokens, 0);
        d_stream(3, tokens, 0);
      join
      fork
        d_stream(4, tokens, 0);
        d_stream(5, tokens, 0);
        d_stream(6, tokens, 0);
        d_stream(7, tokens, 0);
      join
      wait_drained();
      check_counters();

      // the marks hold while counting is off
      reg_write(12'h004, 32'h3);
      wait_cycles(2 * CTRL_WINDOW);
      reg_write(12'h004, 32'h0);
      wait_cycles(2 * CTRL_WINDOW);
      fork
        d_stream(4, tokens, 16);
        d_stream(5, tokens, 16);
        d_stream(6, tokens, 16);
        d_stream(7, tokens, 16);
      join
      begin
        AhbTransfer r;
        r = new_req(1, 12'h004, 32'h4, AHB_SNAPSHOT);
        r.expect_resp = RESP_OKAY;
        ahb_go(r);
      end
      read_held_all();
      flush_checks();
      reg_write(12'h004, 32'h1);
      wait_drained();
      check_counters();
    endtask

    // Long instructions with groups of four, issued one a cycle from a preloaded tracker and
    // returned a cycle after their tokens, so that allocation writes hold every bank's write port
    // while the draining tokens pile up.
    task d_stream(int s, int count, int base);
      Instr list[$];
      auto_issue[s] = 1;
      for (int w = 0; w < WARPS; w++) hold_warp[s * WARPS + w] = 1;
      for (int k = 0; k < count; k++) begin
        Instr i;
        i = make_instr(s, k % WARPS, 1, 4 * ((base + k / WARPS) % 64), 2);
        i.latency = 1;
        list.push_back(i);
        offer(i);
      end
      wait_preload(s);
      for (int w = 0; w < WARPS; w++) hold_warp[s * WARPS + w] = 0;
      wait_all_issued(list);
      wait_cycles(2 * DRAIN_MARGIN);
      begin
        int most;
        most = 0;
        for (int p = list[0].issue_cycle; p < cycle - DRAIN_MARGIN && p < HISTORY_CYCLES; p++) begin
          if (floor_at[s][p] > most) most = floor_at[s][p];
        end
        $display("bench: slice %0d had at least %0d tokens draining at once", s, most);
      end
    endtask

    // Two instructions of every warp in the tracker, the heads ready.
    task wait_preload(int s);
      int start;
      bit all;
      start = cycle;
      all = 0;
      while (!all && cycle - start < 300) begin
        @(cycle_done);
        all = 1;
        for (int w = 0; w < WARPS; w++) begin
          int lane;
          lane = s * WARPS + w;
          if (tracked[lane].size() != 2 || !expect_ready[lane] || seen_warp_ready[lane] !== 1'b1) all = 0;
        end
      end
      if (!all) fail($sformatf("bench: slice %0d tracker not preloaded", s));
    endtask

    // COLUMNS
    // Each round gives every token of a slice to an anchor load, eight warps in turn, and then
    // makes each anchor's token the last wait of a follower at the head of its warp. The rounds
    // turn the warps over the tokens and then move the followers to the other row of each warp.
    function int anchor_kind(int r, int w, int j);
      return (j + r + w) % 7;                // sources 0 to 2, then the destination group in banks 0 to 3
    endfunction

    task wait_head(Instr f);
      int lane;
      int start;
      lane = f.slice * WARPS + f.warp;
      start = cycle;
      while (cycle - start < 3000) begin
        if (f.intake_cycle >= 0 && tracked[lane].size() != 0 && tracked[lane][0] == f
            && issue_open[lane] == 0 && cycle >= f.ready_at) break;
        @(cycle_done);
      end
      if (cycle - start >= 3000) fail($sformatf("bench: instruction %0d never reached the head", f.id));
    endtask

    task wait_settled(int s);
      int start;
      start = cycle;
      while (!(outstanding[s] == 0 && report_q[s].size() == 0 && cycle - last_return[s] >= SETTLE_CYCLES)
             && cycle - start < 3000) @(cycle_done);
    endtask

    task col_round(int s, int r);
      Instr anchors[128];
      Instr followers[128];
      int rot;
      int chains;
      rot = r % WARPS;

      // from the ninth round on, every follower lands in the other row of its warp
      if (r == WARPS) begin
        Instr spacers[$];
        for (int w = 0; w < WARPS; w++) begin
          spacers.push_back(make_instr(s, w, 0, -1, 0));
          offer(spacers[w]);
        end
        wait_all_issued(spacers);
      end

      // anchors, then their followers
      for (int w = 0; w < WARPS; w++) hold_warp[s * WARPS + w] = 1;
      for (int k = 0; k < tokens; k++) begin
        int w;
        int j;
        int kind;
        int bank;
        w = (k + rot) % WARPS;
        j = k / WARPS;
        kind = anchor_kind(r, w, j);
        bank = (kind >= 3) ? kind - 3 : (j + r) % 4;
        anchors[k] = make_instr(s, w, 1, 4 * ((12 * (r % 5) + j) % 64) + bank, 0);
        anchors[k].hold = 1;
        offer(anchors[k]);
      end
      for (int k = 0; k < tokens; k++) begin
        int x;
        int kind;
        x = int'(anchors[k].dst);
        kind = anchor_kind(r, anchors[k].warp, k / WARPS);
        if (kind >= 3) followers[k] = make_instr(s, anchors[k].warp, 0, x & ~3, 2);
        else followers[k] = make_instr(s, anchors[k].warp, 0, -1, 0, (kind == 0) ? x : -1, (kind == 1) ? x : -1,
                                       (kind == 2) ? x : -1);
        offer(followers[k]);
      end

      // every anchor issued back to back from a quiet slice
      wait_preload(s);
      wait_settled(s);
      for (int w = 0; w < WARPS; w++) hold_warp[s * WARPS + w] = 0;

      // each warp returns its anchors' tokens one at a time, once the follower heads the warp
      chains = 0;
      for (int w = 0; w < WARPS; w++) begin
        fork
          automatic int ww = w;
          begin
            for (int k = (ww - rot + WARPS) % WARPS; k < tokens; k += WARPS) begin
              wait_head(followers[k]);
              wait_token(anchors[k]);
              covered[s][followers[k].row][anchors[k].token] = 1;
              release_return(anchors[k], cycle + 1);
            end
            chains++;
          end
        join_none
      end
      while (chains < WARPS) @(cycle_done);
      for (int k = 0; k < tokens; k++) wait_issue(followers[k]);
    endtask

    task test_columns();
      int rounds;
      if (!$value$plusargs("rounds=%d", rounds)) rounds = 2 * WARPS;
      for (int s = 0; s < SLICES; s++) auto_issue[s] = 1;
      for (int r = 0; r < rounds; r++) begin
        fork
          col_round(0, r);
          col_round(1, r);
          col_round(2, r);
          col_round(3, r);
          col_round(4, r);
          col_round(5, r);
          col_round(6, r);
          col_round(7, r);
        join
      end
      for (int s = 0; s < SLICES; s++) begin
        int n;
        n = 0;
        for (int row = 0; row < 16; row++) begin
          for (int t = 0; t < tokens; t++) n += covered[s][row][t];
        end
        $display("bench: slice %0d held %0d of %0d row and token pairs as a row's last wait", s, n, 16 * tokens);
      end
      wait_drained();
      check_counters();
    endtask

    // RANDOM
    task test_random();
      int length;
      bit stop;
      length = 2400;
      long_percent = 40;
      dep_percent = 6;
      recent_percent = 40;
      conflict_percent = 15;
      gap_percent = 10;
      withdraw_percent = 10;
      short_latency_percent = 10;
      latency_min = 5;
      latency_max = 80;
      if (seed % 3 == 2) begin
        latency_min = 90;
        latency_max = 220;
        long_percent = 70;
      end
      set_auto(1, 1);
      for (int s = 0; s < SLICES; s++) long_share[s] = draw(long_percent - 25, long_percent + 25);
      stop = 0;
      fork
        begin
          wait_cycles(length);
          stop = 1;
        end
        begin
          logic [31:0] d;
          while (!stop) begin
            int op;
            op = draw(0, 9);
            case (op)
              0, 1: snap();
              2: read_status();
              3: reg_read(12'(draw(0, 4095)), d);
              4: reg_read(12'(32'h100 + 32'h20 * draw(0, 7) + 4 * draw(0, 4)), d);
              5: begin
                reg_write(12'h004, 32'h3);
                wait_cycles(draw(5, 60));
                reg_write(12'h004, 32'h1);
              end
              6: begin
                reg_write(12'h004, 32'h0);
                wait_cycles(draw(5, 60));
                reg_write(12'h004, 32'h1);
              end
              default: reg_read(12'h004, d);
            endcase
            repeat (draw(2, 40)) @(hcycle_done);
          end
        end
      join
      stop_auto();
      withdraw_percent = 0;
      wait_drained(4000);
      check_counters();
    endtask
  endclass

  Sequencer sequencer;

  // INITIAL STATE
  task automatic init_state();
    errors = 0;
    tokens_known = 0;
    max_errors = 25;
    tokens = 64;
    Instr::next_id = 1;
    cycle = 0;
    hcycle = 0;
    random_state = 32'h1234_5678;
    phase = PH_START;
    reset_cycle = 0;
    release_cycle = -1000;
    release_request = 0;
    release_now = 0;
    return_order = 0;
    window_from = HISTORY_CYCLES;
    window_to = HISTORY_CYCLES;
    window_lookups = 0;
    window_returns = 0;
    long_percent = 49;
    dep_percent = 2;
    recent_percent = 30;
    conflict_percent = 0;
    gap_percent = 0;
    withdraw_percent = 0;
    short_latency_percent = 0;
    latency_min = 20;
    latency_max = 60;
    control_enable = 1;
    control_clear = 0;
    proc_cycle = -1;
    current_set = 0;
    address_phase = null;
    data_phase = null;
    address_cycles = 0;
    hresetn_next = 1'b0;
    bus_reset_cycle = 0;
    for (int s = 0; s < SLICES; s++) begin
      intake_live[s] = 0;
      alloc_live[s] = 0;
      late_reported[s] = 0;
      offering[s] = null;
      offer_held[s] = 0;
      issuing[s] = null;
      issue_refused[s] = 0;
      auto_intake[s] = 0;
      auto_issue[s] = 0;
      auto_warps[s] = 8'hFF;
      long_share[s] = 49;
      hold_share[s] = 0;
      fixed_latency[s] = 0;
      rise_cycle[s] = 0;
      last_return[s] = -1000;
      full_alloc_now[s] = 0;
      full_run_start[s] = -1;
      read_free[s] = 0;
      backlog_end[s] = 0;
      outstanding[s] = 0;
      last_long_issue[s] = -1000;
      intake_low_run[s] = 0;
      alloc_low_run[s] = 0;
      return_error_now[s] = 0;
      rule_error_now[s] = 0;
      drains_now[s] = 0;
      for (int t = 0; t < 128; t++) owner[s][t] = null;
      for (int r = 0; r < 16; r++) begin
        for (int t = 0; t < 128; t++) covered[s][r][t] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      kept_count[l] = 0;
      issue_open[l] = 0;
      last_issue[l] = -100;
      hold_warp[l] = 0;
      skip_ready[l] = 0;
      expect_ready[l] = 0;
    end
    for (int k = 0; k < 16; k++) begin
      intake_low_seen[k] = 0;
      alloc_low_seen[k] = 0;
    end
    for (int n = 0; n < SLICES * KINDS; n++) begin
      count_lo[n] = 0;
      count_hi[n] = 0;
      deferred_hi[n] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      sticky_lo[b] = 0;
      sticky_hi[b] = 0;
    end
    for (int x = 0; x < HISTORY_CYCLES; x++) begin
      enable_at[x] = 1;
      clear_at[x] = 0;
      reset_at[x] = 1;
      for (int n = 0; n < SLICES * KINDS; n++) events[n][x] = 0;
      for (int s = 0; s < SLICES; s++) floor_at[s][x] = 0;
    end
    begin
      HeldSet held_set;
      held_set = new();
      held_set.zero = 1;
      held_sets.push_back(held_set);
    end
  endtask

  // CLOCKS
  initial begin
    core_period = 1.111;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk_period = 2.5;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.5;
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 40;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 40;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0t, test %s", $realtime, test_name);
    $finish;
  end

  // TEST SELECTION
  task automatic run_test(string name);
    case (name)
      "workload": sequencer.test_workload();
      "hazards": sequencer.test_hazards();
      "conflicts": sequencer.test_conflicts();
      "stalls": sequencer.test_stalls();
      "tokens": sequencer.test_tokens();
      "errors": sequencer.test_errors();
      "core_reset": sequencer.test_core_reset();
      "ahb_reset": sequencer.test_ahb_reset();
      "registers": sequencer.test_registers();
      "columns": sequencer.test_columns();
      "random": sequencer.test_random();
      "reset_reads": sequencer.test_reset_reads();
      "snapshot_reset": sequencer.test_snapshot_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    logic [31:0] params;
    init_state();
    sequencer = new();
    engine = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_slice)) trace_slice = -1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 25;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;

    // both resets from time zero, then the bus, then the core
    core_rst_n = 1'b0;
    hresetn_next = 1'b0;
    sequencer.wait_cycles(12);
    @(hcycle_done);
    hresetn_next = 1'b1;
    repeat (2) @(hcycle_done);
    sequencer.reg_read(12'h00C, params);
    tokens_known = 1;
    if (params[7:0] >= 48 && params[7:0] <= 96) tokens = int'(params[7:0]);
    else fail($sformatf("PARAMS reads 0x%08h, TOKENS out of range", params));
    if (params[11:8] !== 4'd8 || params[31:12] !== '0) fail($sformatf("PARAMS reads 0x%08h", params));
    $display("bench: test %s seed %0d, core clock %.3f ns, hclk %.3f ns, TOKENS %0d", test_name, seed,
             core_period, hclk_period, tokens);
    sequencer.wait_cycles(4);
    sequencer.core_reset_release();
    sequencer.wait_live();

    // A run can name several tests, which follow each other, each from a drained tracker.
    begin
      string names[$];
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
      foreach (names[n]) begin
        if (n > 0) sequencer.flush_checks();
        run_test(names[n]);
      end
    end

    sequencer.flush_checks();
    $display("bench: %0d cycles, intake stall runs 1..8: %0d %0d %0d %0d %0d %0d %0d %0d, longer %0d", cycle,
             intake_low_seen[1], intake_low_seen[2], intake_low_seen[3], intake_low_seen[4], intake_low_seen[5],
             intake_low_seen[6], intake_low_seen[7], intake_low_seen[8],
             intake_low_seen[9] + intake_low_seen[10] + intake_low_seen[11] + intake_low_seen[12]
             + intake_low_seen[13] + intake_low_seen[14] + intake_low_seen[15]);
    $display("bench: allocation stall runs 1..8: %0d %0d %0d %0d %0d %0d %0d %0d, longer %0d",
             alloc_low_seen[1], alloc_low_seen[2], alloc_low_seen[3], alloc_low_seen[4], alloc_low_seen[5],
             alloc_low_seen[6], alloc_low_seen[7], alloc_low_seen[8],
             alloc_low_seen[9] + alloc_low_seen[10] + alloc_low_seen[11] + alloc_low_seen[12]
             + alloc_low_seen[13] + alloc_low_seen[14] + alloc_low_seen[15]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
