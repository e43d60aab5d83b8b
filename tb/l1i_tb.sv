`timescale 1ns/1ps
// ============================================================================
// l1i_tb.sv  Self-checking top-level testbench of Dentil-L1I
// ============================================================================
module l1i_tb;
  import l1i_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_ctl toggles in the same time step as each clk rise, so both domains
  // sample the same values at a common edge.
  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic clk_ctl   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_ctl = ~clk_ctl;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;

  logic [3:0]   fetch_valid [CLUSTERS];
  logic [3:0]   fetch_ready [CLUSTERS];
  logic [135:0] fetch_addr  [CLUSTERS];
  logic [3:0]   fetch_flush [CLUSTERS];
  logic [3:0]   op_valid    [CLUSTERS];
  logic [3:0]   op_ready    [CLUSTERS];
  logic [511:0] op_data     [CLUSTERS];

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [32:0]  l2_req_addr;
  logic [1:0]   l2_req_type;
  logic [5:0]   l2_req_tag;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic         l2_rsp_beat;
  logic [5:0]   l2_rsp_tag;
  logic [127:0] l2_rsp_data;

  logic         up_valid;
  logic         up_ready;
  logic [32:0]  up_addr;
  logic         up_first;
  logic [11:0]  up_count;
  logic         up_launch_valid;
  logic         up_launch_ready;
  logic [32:0]  up_launch_addr;
  logic [11:0]  up_launch_count;

  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in   = '0;
  logic [35:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  l1i_top dut (
    .cluster0_fetch_valid (fetch_valid[0]),
    .cluster0_fetch_ready (fetch_ready[0]),
    .cluster0_fetch_addr  (fetch_addr[0]),
    .cluster0_fetch_flush (fetch_flush[0]),
    .cluster0_op_valid    (op_valid[0]),
    .cluster0_op_ready    (op_ready[0]),
    .cluster0_op_data     (op_data[0]),
    .cluster1_fetch_valid (fetch_valid[1]),
    .cluster1_fetch_ready (fetch_ready[1]),
    .cluster1_fetch_addr  (fetch_addr[1]),
    .cluster1_fetch_flush (fetch_flush[1]),
    .cluster1_op_valid    (op_valid[1]),
    .cluster1_op_ready    (op_ready[1]),
    .cluster1_op_data     (op_data[1]),
    .cluster2_fetch_valid (fetch_valid[2]),
    .cluster2_fetch_ready (fetch_ready[2]),
    .cluster2_fetch_addr  (fetch_addr[2]),
    .cluster2_fetch_flush (fetch_flush[2]),
    .cluster2_op_valid    (op_valid[2]),
    .cluster2_op_ready    (op_ready[2]),
    .cluster2_op_data     (op_data[2]),
    .cluster3_fetch_valid (fetch_valid[3]),
    .cluster3_fetch_ready (fetch_ready[3]),
    .cluster3_fetch_addr  (fetch_addr[3]),
    .cluster3_fetch_flush (fetch_flush[3]),
    .cluster3_op_valid    (op_valid[3]),
    .cluster3_op_ready    (op_ready[3]),
    .cluster3_op_data     (op_data[3]),
    .cluster4_fetch_valid (fetch_valid[4]),
    .cluster4_fetch_ready (fetch_ready[4]),
    .cluster4_fetch_addr  (fetch_addr[4]),
    .cluster4_fetch_flush (fetch_flush[4]),
    .cluster4_op_valid    (op_valid[4]),
    .cluster4_op_ready    (op_ready[4]),
    .cluster4_op_data     (op_data[4]),
    .cluster5_fetch_valid (fetch_valid[5]),
    .cluster5_fetch_ready (fetch_ready[5]),
    .cluster5_fetch_addr  (fetch_addr[5]),
    .cluster5_fetch_flush (fetch_flush[5]),
    .cluster5_op_valid    (op_valid[5]),
    .cluster5_op_ready    (op_ready[5]),
    .cluster5_op_data     (op_data[5]),
    .cluster6_fetch_valid (fetch_valid[6]),
    .cluster6_fetch_ready (fetch_ready[6]),
    .cluster6_fetch_addr  (fetch_addr[6]),
    .cluster6_fetch_flush (fetch_flush[6]),
    .cluster6_op_valid    (op_valid[6]),
    .cluster6_op_ready    (op_ready[6]),
    .cluster6_op_data     (op_data[6]),
    .cluster7_fetch_valid (fetch_valid[7]),
    .cluster7_fetch_ready (fetch_ready[7]),
    .cluster7_fetch_addr  (fetch_addr[7]),
    .cluster7_fetch_flush (fetch_flush[7]),
    .cluster7_op_valid    (op_valid[7]),
    .cluster7_op_ready    (op_ready[7]),
    .cluster7_op_data     (op_data[7]),
    .l2_req_valid         (l2_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_addr          (l2_req_addr),
    .l2_req_type          (l2_req_type),
    .l2_req_tag           (l2_req_tag),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_ready         (l2_rsp_ready),
    .l2_rsp_beat          (l2_rsp_beat),
    .l2_rsp_tag           (l2_rsp_tag),
    .l2_rsp_data          (l2_rsp_data),
    .up_valid             (up_valid),
    .up_ready             (up_ready),
    .up_addr              (up_addr),
    .up_first             (up_first),
    .up_count             (up_count),
    .up_launch_valid      (up_launch_valid),
    .up_launch_ready      (up_launch_ready),
    .up_launch_addr       (up_launch_addr),
    .up_launch_count      (up_launch_count),
    .ctl_awvalid          (ctl_awvalid),
    .ctl_awready          (ctl_awready),
    .ctl_awaddr           (ctl_awaddr),
    .ctl_wvalid           (ctl_wvalid),
    .ctl_wready           (ctl_wready),
    .ctl_wdata            (ctl_wdata),
    .ctl_wstrb            (ctl_wstrb),
    .ctl_bvalid           (ctl_bvalid),
    .ctl_bready           (ctl_bready),
    .ctl_bresp            (ctl_bresp),
    .ctl_arvalid          (ctl_arvalid),
    .ctl_arready          (ctl_arready),
    .ctl_araddr           (ctl_araddr),
    .ctl_rvalid           (ctl_rvalid),
    .ctl_rready           (ctl_rready),
    .ctl_rdata            (ctl_rdata),
    .ctl_rresp            (ctl_rresp),
    .clk                  (clk),
    .clk_ctl              (clk_ctl),
    .rst_core_n           (rst_core_n),
    .rst_ctl_n            (rst_ctl_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  localparam int SWEEP_CYCLES    = 256;
  localparam int TAG_SWEEP       = 64;
  localparam int RESET_SETTLE    = 6;
  localparam int CTL_SETTLE      = 10;
  localparam int AXI_IDLE        = 0;
  localparam int AXI_WRITE       = 1;
  localparam int AXI_WRITE_RESP  = 2;
  localparam int AXI_READ        = 3;
  localparam int AXI_READ_DATA   = 4;

  // Three launch pipeline stages, a table scan that ends at step 19 and one
  // armed cycle: a launch that meets no upload is taken 25 cycles after the
  // first cycle in which it is shown.
  localparam int LAUNCH_ACCEPT_CYCLES = 25;

  string          test_name = "workload";
  int unsigned    seed = 1;
  longint         cycle = 0;
  longint         cycle_limit = 200000;
  int             errors = 0;
  bit             finished = 0;
  bit             trace = 0;

  l1i_random      rng;
  l1i_random      drive_rng;
  l1i_random      axi_rng;
  l1i_code_image  image;
  l1i_residency   residency;
  l1i_scheduler   sched  [PORTS_ALL];
  l1i_port_board  boards [PORTS_ALL];

  // reset pin history in cycles
  longint         core_fall = 0;
  longint         core_rise = -1;
  longint         ctl_fall  = 0;
  longint         ctl_rise  = -1;
  bit             core_pin_seen = 1'b0;
  bit             sweep_reported [CLUSTERS];
  int             core_resets = 0;

  // scoreboard side records
  bit             port_lines [logic [37:0]];
  bit             op_stall   [PORTS_ALL];
  logic [127:0]   op_held    [PORTS_ALL];
  longint         pair0_time [PORTS_ALL];
  longint         last_fetch [PORTS_ALL];
  bit             valid_seen [PORTS_ALL];
  bit             drain_check = 1'b0;
  longint         ops_done   [CLUSTERS];
  longint         hit_requests = 0;
  longint         sweep_fetches = 0;
  int             hit_latency_max = 0;
  longint         progress_limit = 6000;

  // L2 model
  typedef struct {
    logic [5:0]  tag;
    logic [32:0] line;
    int unsigned version;
    longint      due;
    longint      issued;
    bit          stale;
  } l2_entry_t;

  l2_entry_t      l2_pending[$];
  l2_entry_t      l2_current;
  bit             l2_sending = 1'b0;
  bit             l2_beat_next = 1'b0;
  bit             l2_busy_tag  [64];
  longint         l2_issue_time [64];
  int             l2_issue_count [64];
  int             l2_next_latency [64];
  longint         l2_next_due [64];
  longint         l2_beat0_time [64];
  int unsigned    l2_latency_min = 8;
  int unsigned    l2_latency_max = 40;
  int unsigned    l2_ready_pct = 100;
  int unsigned    l2_late_after_reset = 0;
  longint         l2_requests = 0;
  longint         l2_fills = 0;
  longint         l2_dropped = 0;
  bit             l2_stall = 1'b0;
  logic [32:0]    l2_held_addr;
  logic [1:0]     l2_held_type;
  logic [5:0]     l2_held_tag;

  // command processor model
  typedef struct {
    logic [32:0] first;
    int unsigned count;
    logic [32:0] launch_first;
    int unsigned launch_count;
    bit          has_launch;
    bit          concurrent;
    longint      not_before;
    int unsigned sent;
    int unsigned bumped;
    bit          launched;
    longint      launch_time;
    longint      first_time;
    int          pause_at;
    longint      pause_until;
  } job_t;

  job_t           jobs[$];
  bit             up_showing = 1'b0;
  bit             launch_showing = 1'b0;
  int             launch_job = -1;
  int unsigned    up_valid_pct = 100;
  longint         up_lines = 0;
  longint         launches = 0;
  bit             up_ready_prev = 1'b0;

  // uploads that may still be open
  typedef struct {
    logic [32:0] first;
    int unsigned count;
  } span_t;

  span_t          opened[$];
  longint         up_open_last = -1;
  longint         up_ready_last = -1;

  // launch wait and its outcomes
  longint         launch_since = -1;
  bit             launch_overlaps = 1'b0;
  bit             launch_opened = 1'b0;
  bit             launch_reset = 1'b0;
  int             free_launches = 0;
  int             free_launch_max = 0;
  int             overlapping_launches = 0;
  int             opened_launches = 0;
  int             reset_launches = 0;

  // AXI master model
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          id;
  } axi_op_t;

  axi_op_t        axi_queue[$];
  axi_op_t        axi_op;
  int             axi_state = AXI_IDLE;
  int             axi_next_id = 0;
  bit             axi_done [int];
  bit             axi_lost [int];
  logic [31:0]    axi_data [int];
  bit             axi_aw_done;
  bit             axi_w_done;
  int unsigned    axi_ready_pct = 100;
  longint         axi_write_start = 0;
  bit             axi_b_stall = 1'b0;
  bit             axi_r_stall = 1'b0;
  logic [1:0]     axi_b_held;
  logic [31:0]    axi_r_held;

  // STATUS poller
  bit             status_watch = 1'b0;
  int             status_open_max = 0;
  int             status_victims_max = 0;
  bit             status_full_seen = 1'b0;

  // lines certainly gone from a cluster, and the last miss sent for each
  longint         gone_since [logic [35:0]];
  longint         last_miss  [logic [35:0]];
  longint         gone_all = -1;
  longint         must_misses = 0;
  int             miss_total [logic [35:0]];

  // round robin of fetch_ready
  bit             rr_check = 1'b0;
  int             rr_last       [CLUSTERS];
  logic [1:0]     valid_history [PORTS_ALL];
  int             queue_history [PORTS_ALL][2];
  bit             last_hit      [PORTS_ALL];
  longint         last_shown    [PORTS_ALL];

  // L2 responses held back, then sent back to back
  bit             l2_hold = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // Resets are asynchronous at the pins and pass two synchroniser flops, so
  // every window starts a few cycles after the pin edge.
  function automatic bit core_low_since(longint t, int settle);
    return t >= core_fall + settle && (core_rise < core_fall || t <= core_rise);
  endfunction

  function automatic bit core_swept(longint t, int sweep);
    return t >= core_fall + RESET_SETTLE && (core_rise < core_fall || t <= core_rise + sweep);
  endfunction

  function automatic bit core_disturbed(longint t);
    return t >= core_fall && (core_rise < core_fall || t <= core_rise + RESET_SETTLE);
  endfunction

  // core reset or sweep, with margin
  function automatic bit core_unready(longint t);
    return t >= core_fall && (core_rise < core_fall || t <= core_rise + SWEEP_CYCLES + RESET_SETTLE);
  endfunction

  function automatic bit ctl_low_since(longint t, int settle);
    return t >= ctl_fall + settle && (ctl_rise < ctl_fall || t <= ctl_rise);
  endfunction

  function automatic bit ctl_disturbed(longint t);
    return t >= ctl_fall && (ctl_rise < ctl_fall || t <= ctl_rise + CTL_SETTLE);
  endfunction

  // ==========================================================================
  // Core domain models and checks
  // ==========================================================================
  always @(posedge clk) begin : core_models
    longint t;
    bit     power_on;
    bit     core_fell;
    bit     core_rose;
    t = cycle;
    power_on = !rst_core_n && !rst_ctl_n;
    core_fell = core_pin_seen && !rst_core_n;
    core_rose = !core_pin_seen && rst_core_n;
    core_pin_seen = rst_core_n;

    // pin protocol
    if (t >= 2 * RESET_SETTLE) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        assert ($countones(fetch_ready[c]) <= 1)
          else fail($sformatf("cluster %0d fetch_ready %b has more than one bit high", c, fetch_ready[c]));
        if (core_swept(t, TAG_SWEEP) && !sweep_reported[c]) begin
          assert (fetch_ready[c] == 4'b0)
            else begin
              sweep_reported[c] = 1'b1;
              fail($sformatf("cluster %0d fetch_ready %b during core reset or sweep, %0d cycles after rst_core_n rose",
                             c, fetch_ready[c], t - core_rise));
            end
        end
        if (core_low_since(t, RESET_SETTLE))
          assert (op_valid[c] == 4'b0)
            else fail($sformatf("cluster %0d op_valid %b during core reset", c, op_valid[c]));
      end
      if (core_swept(t, SWEEP_CYCLES)) begin
        assert (!up_ready) else fail("up_ready during core reset or filter sweep");
        assert (!up_launch_ready) else fail("up_launch_ready during core reset or filter sweep");
        assert (!l2_req_valid) else fail("l2_req_valid during core reset or filter sweep");
      end
      if (core_low_since(t, RESET_SETTLE)) begin
        assert (!l2_rsp_ready) else fail("l2_rsp_ready high during core reset");
        assert (!l2_req_valid) else fail("l2_req_valid high during core reset");
      end
      if (!core_disturbed(t) && rst_core_n)
        assert (l2_rsp_ready) else fail("l2_rsp_ready low outside core reset");
      assert (!(up_launch_ready && (up_ready || up_ready_prev)))
        else fail("up_launch_ready high while up_ready is high in this or the previous cycle");
    end
    up_ready_prev = up_ready;

    // fetch_ready only for a port seen requesting, not again within three cycles of its transfer
    if (t >= 2 * RESET_SETTLE && rst_core_n && !core_disturbed(t)) begin
      for (int q = 0; q < PORTS_ALL; q++) begin
        int c;
        int p;
        c = q / PORTS;
        p = q % PORTS;
        if (fetch_ready[c][p]) begin
          assert (t > last_fetch[q] + 3 || boards[q].last_flush >= last_fetch[q])
            else fail($sformatf("cluster %0d port %0d fetch_ready %0d cycles after its transfer", c, p, t - last_fetch[q]));
          assert (valid_seen[q])
            else fail($sformatf("cluster %0d port %0d fetch_ready with no fetch_valid seen since its last transfer", c, p));
        end
      end
    end

    // round robin passes over no port that was certainly eligible
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (fetch_ready[c][p] && rst_core_n && !core_disturbed(t)) begin
          if (rr_check && rr_last[c] >= 0)
            for (int k = 1; k < PORTS; k++) begin
              int other;
              other = (rr_last[c] + k) % PORTS;
              if (other == p) break;
              assert (!rr_eligible(c * PORTS + other, t))
                else fail($sformatf("cluster %0d fetch_ready to port %0d after port %0d passes over port %0d, which was eligible",
                                    c, p, rr_last[c], other));
            end
          rr_last[c] = p;
        end
      end
    end

    for (int q = 0; q < PORTS_ALL; q++) begin
      if (fetch_valid[q / PORTS][q % PORTS] && fetch_ready[q / PORTS][q % PORTS]) begin
        last_fetch[q] = t;
        valid_seen[q] = 1'b0;
      end else if (fetch_valid[q / PORTS][q % PORTS]) begin
        valid_seen[q] = 1'b1;
      end
      if (!rst_core_n) valid_seen[q] = 1'b0;
    end

    // L2 request held until its transfer
    if (l2_stall && !core_disturbed(t)) begin
      assert (l2_req_valid) else fail("l2_req_valid withdrawn before its transfer");
      assert (l2_req_addr == l2_held_addr && l2_req_type == l2_held_type && l2_req_tag == l2_held_tag)
        else fail($sformatf("l2_req fields changed before the transfer: %h/%0d/%h to %h/%0d/%h",
                            l2_held_addr, l2_held_type, l2_held_tag, l2_req_addr, l2_req_type, l2_req_tag));
    end
    l2_stall = l2_req_valid && !l2_req_ready && rst_core_n;
    l2_held_addr = l2_req_addr;
    l2_held_type = l2_req_type;
    l2_held_tag = l2_req_tag;

    // power-on clears the class table and resets the L2 stop
    if (power_on) begin
      foreach (image.classes[i]) image.classes[i] = 8'h00;
      image.commit_classes();
      image.forget_classes();
      l2_pending.delete();
      l2_sending = 1'b0;
      foreach (l2_busy_tag[i]) l2_busy_tag[i] = 1'b0;
    end

    // core reset edges
    if (core_fell) begin
      core_resets++;
      foreach (rr_last[c]) rr_last[c] = -1;
      foreach (last_hit[q]) last_hit[q] = 1'b1;
      foreach (sweep_reported[c]) sweep_reported[c] = 1'b0;
      image.forget_classes();
      foreach (boards[q]) boards[q].clear(t);
      residency.clear();
      if (l2_late_after_reset != 0)
        foreach (l2_pending[i])
          if (l2_pending[i].due < t + longint'(l2_late_after_reset)) l2_pending[i].due = t + longint'(l2_late_after_reset);
      opened.delete();
      restart_uploads();
    end
    if (core_rose) begin
      gone_all = t;
      foreach (boards[q]) boards[q].clear(t);
      residency.clear();
      port_lines.delete();
      restart_uploads();
    end
    if (!rst_core_n) begin
      foreach (l2_pending[i]) l2_pending[i].stale = 1'b1;
      if (l2_sending) l2_current.stale = 1'b1;
    end

    // L2 request side
    if (l2_req_valid && l2_req_ready && !power_on) begin
      l2_entry_t entry;
      int        latency;
      entry.tag = l2_req_tag;
      entry.line = l2_req_addr;
      entry.version = image.newest(l2_req_addr);
      entry.issued = t;
      entry.stale = !rst_core_n;
      latency = (l2_next_latency[l2_req_tag] >= 0) ? l2_next_latency[l2_req_tag]
                                                  : int'(drive_rng.between(l2_latency_min, l2_latency_max));
      l2_next_latency[l2_req_tag] = -1;
      entry.due = t + longint'(latency);
      if (l2_next_due[l2_req_tag] >= 0) entry.due = l2_next_due[l2_req_tag];
      l2_next_due[l2_req_tag] = -1;
      assert (l2_req_type == 2'd0) else fail($sformatf("l2_req_type %0d is not a demand miss", l2_req_type));
      assert (l2_req_tag[2:0] < 3'd4) else fail($sformatf("l2_req_tag %h names slot %0d", l2_req_tag, l2_req_tag[2:0]));
      assert (!l2_busy_tag[l2_req_tag])
        else fail($sformatf("l2_req tag %h granted while a response for it is outstanding (line %h)", l2_req_tag, l2_req_addr));
      if (!core_disturbed(t))
        assert (port_lines.exists({l2_req_tag[5:3], l2_req_tag[1:0], l2_req_addr}))
          else fail($sformatf("l2_req of line %h for cluster %0d slot %0d, which that port never fetched",
                              l2_req_addr, l2_req_tag[5:3], l2_req_tag[2:0]));
      l2_busy_tag[l2_req_tag] = 1'b1;
      last_miss[{l2_req_tag[5:3], l2_req_addr}] = t;
      miss_total[{l2_req_tag[5:3], l2_req_addr}] = misses_of(int'(l2_req_tag[5:3]), l2_req_addr) + 1;
      l2_issue_time[l2_req_tag] = t;
      l2_issue_count[l2_req_tag]++;
      l2_requests++;
      l2_pending.push_back(entry);
      if (trace) note($sformatf("l2 request tag %h line %h due %0d stale %0d", entry.tag, entry.line, entry.due, entry.stale));
    end

    // L2 response side
    if (l2_sending && l2_rsp_valid && l2_rsp_ready) begin
      if (!l2_beat_next) begin
        l2_beat_next = 1'b1;
        l2_beat0_time[l2_current.tag] = t;
      end else begin
        l2_sending = 1'b0;
        l2_busy_tag[l2_current.tag] = 1'b0;
        if (trace) note($sformatf("l2 response tag %h line %h stale %0d done", l2_current.tag, l2_current.line, l2_current.stale));
        if (l2_current.stale) begin
          l2_dropped++;
        end else begin
          l2_fills++;
          residency.fill(int'(l2_current.tag[5:3]), l2_current.line, t, l2_current.issued);
        end
      end
    end
    if (!l2_sending && !power_on && !l2_hold) begin
      int pick;
      pick = -1;
      foreach (l2_pending[i])
        if (l2_pending[i].due <= t && (pick < 0 || l2_pending[i].due < l2_pending[pick].due)) pick = i;
      if (pick >= 0) begin
        l2_current = l2_pending[pick];
        l2_pending.delete(pick);
        l2_sending = 1'b1;
        l2_beat_next = 1'b0;
      end
    end
    l2_rsp_valid <= l2_sending;
    l2_rsp_beat <= l2_beat_next;
    l2_rsp_tag <= l2_current.tag;
    l2_rsp_data <= l2_sending ? image.beat(l2_current.line, l2_current.version, l2_beat_next) : '0;
    l2_req_ready <= !power_on && drive_rng.percent(l2_ready_pct);

    // op pairs leaving the buffers
    for (int q = 0; q < PORTS_ALL; q++) begin
      int            c;
      int            p;
      logic [127:0]  pair;
      string         text;
      c = q / PORTS;
      p = q % PORTS;
      pair = op_data[c][128*p +: 128];
      if (op_stall[q] && rst_core_n && !core_disturbed(t) && t - 1 > boards[q].last_flush + 1) begin
        assert (op_valid[c][p] && pair == op_held[q])
          else fail($sformatf("cluster %0d port %0d op_valid/op_data changed while stalled", c, p));
      end
      op_stall[q] = op_valid[c][p] && !op_ready[c][p];
      op_held[q] = pair;
      if (op_valid[c][p] && rst_core_n && t > boards[q].last_flush + 1) begin
        if (boards[q].queue.size() != 0 && boards[q].queue[0].taken == 0 && boards[q].queue[0].shown < 0) begin
          longint bound;
          longint accepted;
          accepted = boards[q].queue[0].accepted;
          boards[q].queue[0].shown = t;
          last_shown[q] = t;
          bound = accepted + 5;
          if (boards[q].last_leave + 1 > bound) bound = boards[q].last_leave + 1;
          if (boards[q].queue[0].hit) begin
            assert (t <= bound)
              else fail($sformatf("cluster %0d port %0d hit on line %h accepted in cycle %0d reached the head in cycle %0d (latency %0d; %s)",
                                  c, p, boards[q].queue[0].address[33:1], accepted, t, t - accepted,
                                  residency.describe(c, boards[q].queue[0].address[33:1])));
            if (boards[q].last_leave + 1 <= accepted + 5) begin
              hit_requests++;
              if (t - accepted > hit_latency_max) hit_latency_max = int'(t - accepted);
            end
          end
        end
        if (op_ready[c][p]) begin
          bit hit_pair;
          int taken;
          hit_pair = boards[q].queue.size() != 0 && boards[q].queue[0].hit;
          taken = boards[q].queue.size() != 0 ? boards[q].queue[0].taken : 0;
          if (taken == 0 && boards[q].queue.size() != 0 && boards[q].queue[0].must_miss) begin
            logic [35:0] key;
            key = {3'(c), boards[q].queue[0].address[33:1]};
            must_misses++;
            assert (last_miss.exists(key) && last_miss[key] > boards[q].queue[0].gone)
              else fail($sformatf("cluster %0d port %0d line %h (request at cycle %0d) returned ops with no miss sent since the line left in cycle %0d",
                                  c, p, boards[q].queue[0].address[33:1], boards[q].queue[0].accepted, boards[q].queue[0].gone));
          end
          text = boards[q].take(pair, t, image);
          if (text != "") fail($sformatf("cluster %0d port %0d: %s", c, p, text));
          if (taken == 0) pair0_time[q] = t;
          else if (drain_check && hit_pair)
            assert (t == pair0_time[q] + 1)
              else fail($sformatf("cluster %0d port %0d second pair of a hit left %0d cycles after the first", c, p, t - pair0_time[q]));
          ops_done[c] += 2;
        end
      end
      if (boards[q].queue.size() != 0 && rst_core_n && !boards[q].stalled_reported &&
          t - boards[q].last_progress > progress_limit) begin
        boards[q].stalled_reported = 1'b1;
        fail($sformatf("cluster %0d port %0d made no progress for %0d cycles (line %h accepted in cycle %0d)",
                       c, p, progress_limit, boards[q].queue[0].address[33:1], boards[q].queue[0].accepted));
      end
    end

    // fetch transfers and flushes
    for (int q = 0; q < PORTS_ALL; q++) begin
      int          c;
      int          p;
      logic [33:0] address;
      c = q / PORTS;
      p = q % PORTS;
      address = fetch_addr[c][34*p +: 34];
      if (fetch_valid[c][p] && fetch_ready[c][p]) begin
        if (sched[q].items.size() != 0 && sched[q].items[0].kind == ITEM_FETCH) void'(sched[q].items.pop_front());
        sched[q].presenting = 1'b0;
        if (rst_core_n) begin
          bit hit;
          hit = residency.resident(c, address[33:1], t);
          residency.fetch(address[33:1]);
          port_lines[{q[4:0], address[33:1]}] = 1'b1;
          boards[q].accept(address, t, image.required(address[33:1]), hit);
          last_hit[q] = hit;
          begin
            logic [35:0] key;
            longint      gone;
            key = {3'(c), address[33:1]};
            gone = gone_all;
            if (gone_since.exists(key) && gone_since[key] > gone) gone = gone_since[key];
            if (gone >= 0 && (!last_miss.exists(key) || last_miss[key] < gone)) begin
              boards[q].queue[boards[q].queue.size() - 1].must_miss = 1'b1;
              boards[q].queue[boards[q].queue.size() - 1].gone = gone;
            end
          end
          if (core_rise >= core_fall && t <= core_rise + SWEEP_CYCLES) sweep_fetches++;
          if (trace) note($sformatf("fetch cluster %0d port %0d line %h half %0d hit %0d", c, p, address[33:1], address[0], hit));
        end
      end
      if (fetch_flush[c][p] && rst_core_n && trace) note($sformatf("flush cluster %0d port %0d", c, p));
      if (fetch_flush[c][p] && rst_core_n) begin
        boards[q].clear(t);
        boards[q].last_flush = t;
      end
    end

    // upload stream
    if (up_valid && up_ready) begin
      int job;
      job = current_upload();
      assert (job >= 0) else fail("upload line taken with no upload presented");
      if (job >= 0) begin
        logic [32:0] line;
        line = jobs[job].first + 33'(jobs[job].sent);
        image.mark_sent(line);
        residency.upload(line, t);
        if (jobs[job].sent == 0) jobs[job].first_time = t;
        if (trace) note($sformatf("upload line %h", line));
        jobs[job].sent++;
        up_lines++;
      end
      up_showing = 1'b0;
    end
    if (up_ready) up_ready_last = t;
    if (up_valid && up_ready && up_first) begin
      span_t span;
      span.first = up_addr;
      span.count = int'(up_count);
      opened.push_back(span);
      up_open_last = t;
    end

    // launch wait, overlap judged when first shown
    if (up_launch_valid && launch_job >= 0) begin
      if (launch_since < 0) begin
        launch_since = t;
        launch_overlaps = overlaps_opened(up_launch_addr, int'(up_launch_count));
        launch_opened = 1'b0;
        launch_reset = 1'b0;
      end
      if (up_valid && up_ready && up_first) launch_opened = 1'b1;
      if (core_unready(t)) launch_reset = 1'b1;
    end

    if (up_launch_valid && up_launch_ready && launch_job >= 0) begin
      logic [32:0] first;
      int unsigned count;
      first = jobs[launch_job].launch_first;
      count = jobs[launch_job].launch_count;
      foreach (jobs[k])
        if (jobs[k].sent > 0 && jobs[k].sent < jobs[k].count &&
            jobs[k].first < first + 33'(count) && first < jobs[k].first + 33'(jobs[k].count))
          fail($sformatf("launch of %h (%0d lines) accepted while the upload of %h (%0d lines) is half sent",
                         first, count, jobs[k].first, jobs[k].count));
      image.launch(first, count);
      residency.launch(first, count, t);
      // every copy looked up before the upload line is gone once the launch is taken
      for (int unsigned i = 0; i < count; i++) begin
        logic [32:0] line;
        line = first + 33'(i);
        if (residency.last_upload.exists(line))
          for (int k = 0; k < CLUSTERS; k++)
            if (!last_miss.exists({3'(k), line}) || last_miss[{3'(k), line}] < residency.last_upload[line])
              gone_since[{3'(k), line}] = t;
      end
      begin
        longint waited;
        waited = t - launch_since;
        if (launch_reset) reset_launches++;
        else if (launch_overlaps) overlapping_launches++;
        else if (launch_opened) opened_launches++;
        else begin
          free_launches++;
          if (waited > longint'(free_launch_max)) free_launch_max = int'(waited);
          assert (waited <= longint'(LAUNCH_ACCEPT_CYCLES))
            else fail($sformatf("launch of %h (%0d lines) met no open upload and was taken %0d cycles after it was shown, more than %0d",
                                first, count, waited, LAUNCH_ACCEPT_CYCLES));
        end
        if (trace) note($sformatf("launch %h count %0d taken after %0d cycles, overlap %0d, upload opened %0d, reset %0d",
                                  first, count, waited, launch_overlaps, launch_opened, launch_reset));
      end
      launch_since = -1;
      jobs[launch_job].launched = 1'b1;
      jobs[launch_job].launch_time = t;
      launches++;
      launch_showing = 1'b0;
      launch_job = -1;
    end

    // command processor drive
    begin
      int job;
      job = current_upload();
      if (job >= 0 && jobs[job].not_before <= t + 1 && !(jobs[job].sent == jobs[job].pause_at && jobs[job].pause_until > t + 1) &&
          (up_showing || drive_rng.percent(up_valid_pct))) begin
        logic [32:0] line;
        line = jobs[job].first + 33'(jobs[job].sent);
        if (jobs[job].sent >= jobs[job].bumped) begin
          image.bump(line);
          jobs[job].bumped = jobs[job].sent + 1;
        end
        up_showing = 1'b1;
        up_valid <= 1'b1;
        up_addr <= line;
        up_first <= jobs[job].sent == 0;
        up_count <= 12'(jobs[job].count);
      end else begin
        up_showing = 1'b0;
        up_valid <= 1'b0;
      end
      if (!launch_showing) launch_job = next_launch();
      if (launch_job >= 0) begin
        launch_showing = 1'b1;
        up_launch_valid <= 1'b1;
        up_launch_addr <= jobs[launch_job].launch_first;
        up_launch_count <= 12'(jobs[launch_job].launch_count);
      end else begin
        up_launch_valid <= 1'b0;
      end
    end

    // scheduler drive
    for (int q = 0; q < PORTS_ALL; q++) begin
      int          c;
      int          p;
      bit          valid;
      bit          flush;
      logic [33:0] address;
      c = q / PORTS;
      p = q % PORTS;
      valid = 1'b0;
      flush = 1'b0;
      address = fetch_addr[c][34*p +: 34];
      sched[q].generate_next(drive_rng, t);
      if (sched[q].items.size() != 0 && sched[q].items[0].not_before <= t + 1) begin
        if (sched[q].items[0].kind == ITEM_FLUSH) begin
          flush = 1'b1;
          void'(sched[q].items.pop_front());
          sched[q].presenting = 1'b0;
        end else begin
          if (sched[q].presenting) valid = !drive_rng.percent(sched[q].withdraw_pct);
          else valid = drive_rng.percent(sched[q].valid_pct);
          sched[q].presenting = valid;
          address = sched[q].items[0].address;
        end
      end
      fetch_valid[c][p] <= valid;
      fetch_flush[c][p] <= flush;
      fetch_addr[c][34*p +: 34] <= address;
      op_ready[c][p] <= drive_rng.percent(sched[q].ready_pct);
    end

    // request history of every port
    for (int q = 0; q < PORTS_ALL; q++) begin
      valid_history[q] = {valid_history[q][0], fetch_valid[q / PORTS][q % PORTS]};
      queue_history[q][1] = queue_history[q][0];
      queue_history[q][0] = boards[q].queue.size();
    end

    if (t > cycle_limit && !finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    cycle = cycle + 1;
  end

  // A port that hit and is idle, with valid registered and room, must be offered ready.
  function automatic bit rr_eligible(int q, longint t);
    return valid_history[q] == 2'b11 && last_fetch[q] <= t - 4 && last_hit[q] && boards[q].last_flush < t - 6 &&
           queue_history[q][0] <= 1 && queue_history[q][1] <= 1 && !core_disturbed(t - 8);
  endfunction

  // first job with lines still to send, in order
  function automatic int current_upload();
    foreach (jobs[k])
      if (jobs[k].sent < jobs[k].count) return k;
    return -1;
  endfunction

  // launches go in job order, each after its upload or with it
  function automatic int next_launch();
    foreach (jobs[k]) begin
      if (jobs[k].has_launch && !jobs[k].launched) begin
        if (jobs[k].not_before > cycle + 1) return -1;
        if (jobs[k].sent == jobs[k].count || (jobs[k].concurrent && jobs[k].sent > 0)) return k;
        return -1;
      end
    end
    return -1;
  endfunction

  // an aborted upload is sent again from its first line before its launch
  function automatic void restart_uploads();
    foreach (jobs[k])
      if (jobs[k].has_launch && !jobs[k].launched) jobs[k].sent = 0;
    launch_showing = 1'b0;
    launch_job = -1;
    launch_since = -1;
  endfunction

  function automatic bit overlaps_opened(logic [32:0] first, int unsigned count);
    foreach (opened[k])
      if (longint'(opened[k].first) < longint'(first) + longint'(count) &&
          longint'(first) < longint'(opened[k].first) + longint'(opened[k].count)) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Control domain: AXI4-Lite master
  // ==========================================================================
  always @(posedge clk_ctl) begin : ctl_models
    longint t;
    bit     class_write;
    t = cycle;
    class_write = axi_state == AXI_WRITE && axi_op.address < 12'h080;

    if (t >= CTL_SETTLE) begin
      if (ctl_low_since(t, CTL_SETTLE)) begin
        assert (!ctl_awready && !ctl_wready && !ctl_arready)
          else fail("AXI ready high during control reset");
        assert (!ctl_bvalid && !ctl_rvalid)
          else fail("AXI response valid during control reset");
      end
      if (!ctl_disturbed(t))
        assert (ctl_awready == ctl_wready) else fail("ctl_awready and ctl_wready differ");
      if (class_write && core_low_since(t, 2 * RESET_SETTLE))
        assert (!(ctl_awvalid && ctl_awready) && !(ctl_wvalid && ctl_wready))
          else fail("class-table write accepted while the core domain is in reset");
    end

    if (!rst_ctl_n) begin
      if (axi_state != AXI_IDLE) begin
        axi_lost[axi_op.id] = 1'b1;
        axi_done[axi_op.id] = 1'b1;
      end
      axi_state = AXI_IDLE;
      axi_b_stall = 1'b0;
      axi_r_stall = 1'b0;
      ctl_awvalid <= 1'b0;
      ctl_wvalid <= 1'b0;
      ctl_arvalid <= 1'b0;
      ctl_bready <= 1'b0;
      ctl_rready <= 1'b0;
    end else begin
      if (!ctl_disturbed(t)) begin
        if (ctl_bvalid) assert (axi_state == AXI_WRITE_RESP) else fail("B response with no write outstanding");
        if (ctl_rvalid) assert (axi_state == AXI_READ_DATA) else fail("R response with no read outstanding");
        if (axi_b_stall) assert (ctl_bvalid && ctl_bresp == axi_b_held) else fail("B response changed before bready");
        if (axi_r_stall) assert (ctl_rvalid && ctl_rdata == axi_r_held) else fail("R response changed before rready");
      end
      axi_b_stall = ctl_bvalid && !ctl_bready;
      axi_r_stall = ctl_rvalid && !ctl_rready;
      axi_b_held = ctl_bresp;
      axi_r_held = ctl_rdata;

      case (axi_state)
        AXI_WRITE: begin
          if (ctl_awvalid && ctl_awready) axi_aw_done = 1'b1;
          if (ctl_wvalid && ctl_wready) axi_w_done = 1'b1;
          ctl_awvalid <= !axi_aw_done;
          ctl_wvalid <= !axi_w_done;
          if (axi_aw_done && axi_w_done) begin
            axi_state = AXI_WRITE_RESP;
            ctl_bready <= axi_rng.percent(axi_ready_pct);
          end
        end
        AXI_WRITE_RESP: begin
          if (ctl_bvalid && ctl_bready) begin
            assert (ctl_bresp == 2'b00) else fail($sformatf("write to %h answered with bresp %0d", axi_op.address, ctl_bresp));
            if (axi_op.address < 12'h080)
              for (int j = 0; j < 4; j++)
                if (axi_op.strobe[j]) image.classes[4 * (axi_op.address >> 2) + j] = axi_op.data[8*j +: 8];
            image.commit_classes();
            axi_done[axi_op.id] = 1'b1;
            axi_state = AXI_IDLE;
            ctl_bready <= 1'b0;
          end else begin
            ctl_bready <= axi_rng.percent(axi_ready_pct);
          end
        end
        AXI_READ: begin
          if (ctl_arvalid && ctl_arready) begin
            ctl_arvalid <= 1'b0;
            axi_state = AXI_READ_DATA;
            ctl_rready <= axi_rng.percent(axi_ready_pct);
          end
        end
        AXI_READ_DATA: begin
          if (ctl_rvalid && ctl_rready) begin
            assert (ctl_rresp == 2'b00) else fail($sformatf("read of %h answered with rresp %0d", axi_op.address, ctl_rresp));
            axi_data[axi_op.id] = ctl_rdata;
            axi_done[axi_op.id] = 1'b1;
            axi_state = AXI_IDLE;
            ctl_rready <= 1'b0;
          end else begin
            ctl_rready <= axi_rng.percent(axi_ready_pct);
          end
        end
        default: ;
      endcase

      if (axi_state == AXI_IDLE && axi_queue.size() != 0) begin
        axi_op = axi_queue.pop_front();
        if (axi_op.write) begin
          axi_state = AXI_WRITE;
          axi_aw_done = 1'b0;
          axi_w_done = 1'b0;
          axi_write_start = t;
          ctl_awvalid <= 1'b1;
          ctl_awaddr <= axi_op.address;
          ctl_wvalid <= 1'b1;
          ctl_wdata <= axi_op.data;
          ctl_wstrb <= axi_op.strobe;
        end else begin
          axi_state = AXI_READ;
          ctl_arvalid <= 1'b1;
          ctl_araddr <= axi_op.address;
        end
      end
    end
  end

  // ==========================================================================
  // Sequencer helpers
  // ==========================================================================
  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_core_n = 1'b0;
    core_fall = cycle;
    tick(length);
    rst_core_n = 1'b1;
    core_rise = cycle;
  endtask

  task automatic ctl_reset(int length);
    @(negedge clk);
    rst_ctl_n = 1'b0;
    ctl_fall = cycle;
    tick(length);
    rst_ctl_n = 1'b1;
    ctl_rise = cycle;
  endtask

  task automatic power_on_reset(int length);
    @(negedge clk);
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    core_fall = cycle;
    ctl_fall = cycle;
    tick(length);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    core_rise = cycle;
    ctl_rise = cycle;
  endtask

  task automatic axi_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] result, output bit lost);
    axi_op_t op;
    int      id;
    id = axi_next_id;
    axi_next_id++;
    op.write = write;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.id = id;
    axi_queue.push_back(op);
    while (!axi_done.exists(id)) @(negedge clk);
    result = axi_data.exists(id) ? axi_data[id] : 32'h0;
    lost = axi_lost.exists(id);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] result;
    bit          lost;
    axi_access(1'b1, address, data, 4'hF, result, lost);
    if (lost) fail($sformatf("write to %h lost", address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit lost;
    axi_access(1'b0, address, 32'h0, 4'h0, data, lost);
    if (lost) fail($sformatf("read of %h lost", address));
  endtask

  task automatic wait_core_ready(int limit);
    logic [31:0] status;
    longint      start;
    start = cycle;
    status = 32'h0;
    while (!status[0] && cycle < start + limit) begin
      axi_read(12'h080, status);
      if (!status[0]) tick(8);
    end
    if (!status[0]) fail($sformatf("STATUS core_ready still low %0d cycles after reset", limit));
    if (cycle <= core_rise + SWEEP_CYCLES && core_rise >= 0)
      fail($sformatf("STATUS core_ready set %0d cycles after the core reset, before the sweeps can end", cycle - core_rise));
  endtask

  function automatic logic [31:0] class_word(int index);
    return {image.classes[4*index+3], image.classes[4*index+2], image.classes[4*index+1], image.classes[4*index]};
  endfunction

  task automatic load_classes();
    for (int i = 0; i < 32; i++) axi_write(12'(4 * i), rng.next()[31:0]);
  endtask

  task automatic check_classes(string when);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      axi_read(12'(4 * i), value);
      assert (value == class_word(i))
        else fail($sformatf("%s: CLASS[%0d] reads %h, expected %h", when, i, value, class_word(i)));
    end
  endtask

  task automatic check_status_idle(string when);
    logic [31:0] value;
    axi_read(12'h080, value);
    assert (value[0]) else fail($sformatf("%s: STATUS %h core_ready low", when, value));
    assert (value[1] == 1'b0 && value[12:8] == 5'd0)
      else fail($sformatf("%s: STATUS %h shows open uploads at rest", when, value));
    assert (value[18:16] == 3'd0) else fail($sformatf("%s: STATUS %h shows victims at rest", when, value));
    axi_read(12'h084, value);
    assert (value == 32'h0) else fail($sformatf("%s: OPEN_UPLOADS %h at rest", when, value));
    axi_read(12'h0C0, value);
    assert (value == 32'h0) else fail($sformatf("%s: unmapped address reads %h", when, value));
  endtask

  function automatic bit all_idle();
    foreach (sched[q])
      if (sched[q].items.size() != 0 || sched[q].mode != GEN_NONE || boards[q].queue.size() != 0) return 0;
    if (l2_pending.size() != 0 || l2_sending) return 0;
    foreach (jobs[k])
      if (jobs[k].sent < jobs[k].count || (jobs[k].has_launch && !jobs[k].launched)) return 0;
    return axi_queue.size() == 0 && axi_state == AXI_IDLE;
  endfunction

  task automatic wait_idle(int limit, string when);
    longint start;
    start = cycle;
    while (!all_idle() && cycle < start + limit) tick(1);
    if (!all_idle()) begin
      fail($sformatf("%s: traffic not finished after %0d cycles", when, limit));
      foreach (boards[q])
        if (boards[q].queue.size() != 0)
          note($sformatf("cluster %0d port %0d still owes %0d requests, first line %h from cycle %0d",
                         q / PORTS, q % PORTS, boards[q].queue.size(), boards[q].queue[0].address[33:1],
                         boards[q].queue[0].accepted));
    end
  endtask

  function automatic void generators(l1i_gen_mode_t mode, logic [32:0] base, int unsigned lines);
    foreach (sched[q]) begin
      sched[q].mode = mode;
      sched[q].base = base;
      sched[q].lines = lines;
      sched[q].position = q;
    end
  endfunction

  function automatic void stop_generators();
    foreach (sched[q]) begin
      sched[q].mode = GEN_NONE;
      sched[q].flush_per_mille = 0;
      sched[q].withdraw_pct = 0;
      sched[q].valid_pct = 100;
      sched[q].ready_pct = 100;
    end
  endfunction

  // fill every line of a program in every listed cluster
  function automatic void warm(logic [7:0] clusters, logic [32:0] base, int unsigned lines);
    for (int c = 0; c < CLUSTERS; c++)
      if (clusters[c])
        for (int unsigned i = 0; i < lines; i++)
          sched[c * PORTS + int'(i % PORTS)].push_fetch(base + 33'(i), 1'b0, 0);
  endfunction

  function automatic void add_job(logic [32:0] first, int unsigned count, logic [32:0] launch_first,
                                  int unsigned launch_count, bit concurrent, longint not_before);
    job_t job;
    job.first = first;
    job.count = count;
    job.launch_first = launch_first;
    job.launch_count = launch_count;
    job.has_launch = launch_count != 0;
    job.concurrent = concurrent;
    job.not_before = not_before;
    job.sent = 0;
    job.bumped = 0;
    job.launched = 1'b0;
    job.launch_time = -1;
    job.first_time = -1;
    job.pause_at = -1;
    job.pause_until = 0;
    jobs.push_back(job);
  endfunction

  function automatic void upload(logic [32:0] first, int unsigned count);
    add_job(first, count, first, count, 1'b0, 0);
  endfunction

  logic [32:0] fresh_next = 33'h0_0100_0000;

  function automatic logic [32:0] fresh_line();
    fresh_next = fresh_next + 33'd1;
    return fresh_next;
  endfunction

  task automatic start_bench(bit classes);
    power_on_reset(16);
    wait_core_ready(2000);
    if (classes) load_classes();
  endtask

  // STATUS fields must agree with each other whenever they are read
  initial begin : status_poller
    logic [31:0] value;
    forever begin
      @(negedge clk);
      if (status_watch) begin
        axi_read(12'h080, value);
        assert (value[0]) else fail($sformatf("STATUS %h core_ready low in traffic", value));
        assert (value[12:8] <= 5'd16 && value[1] == (value[12:8] == 5'd16))
          else fail($sformatf("STATUS %h open_uploads and upload_full disagree", value));
        assert (value[18:16] <= 3'd4) else fail($sformatf("STATUS %h more than four victims", value));
        if (int'(value[12:8]) > status_open_max) status_open_max = int'(value[12:8]);
        if (int'(value[18:16]) > status_victims_max) status_victims_max = int'(value[18:16]);
        if (value[1]) status_full_seen = 1'b1;
        axi_read(12'h084, value);
        assert ($countones(value[15:0]) <= 16 && value[31:16] == 16'h0)
          else fail($sformatf("OPEN_UPLOADS %h", value));
        tick(6);
      end
    end
  end

  // ==========================================================================
  // Directed checks of replacement, grant order and upload state
  // ==========================================================================
  // Two sets of every partition take one fetch at a time from a pool of six
  // lines, each line in a filter set of its own so no back-invalidation
  // disturbs them. The tree PLRU from its reset state predicts every hit and
  // every miss. Every other step instead times a hit in set 5 against the
  // victim choice of a fill to that set, mostly in the same cycle.
  task automatic test_plru_victims(int steps);
    l1i_plru_set model       [CLUSTERS][2];
    logic [32:0] base        [2];
    logic [32:0] line        [CLUSTERS];
    logic [32:0] hit_line    [CLUSTERS];
    int          set_pick    [CLUSTERS];
    bit          hit         [CLUSTERS];
    bit          raced       [CLUSTERS];
    longint      earlier     [CLUSTERS];
    longint      hit_earlier [CLUSTERS];
    longint      hit_fetch   [CLUSTERS];
    bit          miss_half   [CLUSTERS];

    note("PLRU victims in sets 5 and 45 of every partition");
    base[0] = 33'h0_00E0_0005;
    base[1] = 33'h0_00E0_002D;
    foreach (model[c, s]) model[c][s] = new();
    l2_latency_min = 6;
    l2_latency_max = 24;
    for (int step = 0; step < steps; step++) begin
      longint target;
      target = cycle + 80;
      for (int c = 0; c < CLUSTERS; c++) begin
        int resident;
        resident = 0;
        foreach (model[c][0].valid[w]) resident += model[c][0].valid[w];
        raced[c] = step % 2 == 1 && resident >= 2;
        set_pick[c] = raced[c] ? 0 : int'(rng.below(2));
        do line[c] = base[set_pick[c]] + 33'(64 * rng.below(6));
        while (raced[c] && model[c][0].find(line[c]) >= 0);
        hit[c] = model[c][set_pick[c]].find(line[c]) >= 0;
        earlier[c] = last_miss.exists({3'(c), line[c]}) ? last_miss[{3'(c), line[c]}] : -1;
        if (raced[c]) begin
          // the miss on port 0, its fill due at a set cycle, a hit on port 1 timed against it
          longint due;
          longint header;
          int     offset;
          do hit_line[c] = model[c][0].line[rng.below(4)];
          while (model[c][0].find(hit_line[c]) < 0);
          hit_earlier[c] = last_miss.exists({3'(c), hit_line[c]}) ? last_miss[{3'(c), hit_line[c]}] : -1;
          hit_fetch[c] = last_fetch[c * PORTS + 1];
          due = target + 6 * c;
          l2_next_due[{3'(c), 3'd0}] = due;
          header = due + 1 + ((c < 4) ? 4 : 3);
          offset = rng.percent(60) ? 0 : int'(rng.below(6)) - 2;
          miss_half[c] = rng.below(2) != 0;
          sched[c * PORTS].push_fetch(line[c], miss_half[c], 0);
          sched[c * PORTS + 1].push_fetch(hit_line[c], rng.below(2) != 0, header - 3 + longint'(offset));
        end else begin
          sched[c * PORTS + int'(rng.below(PORTS))].push_fetch(line[c], rng.below(2) != 0, 0);
        end
      end
      wait_idle(2000, "PLRU step");
      tick(4);
      for (int c = 0; c < CLUSTERS; c++) begin
        bit missed;
        int way;
        missed = last_miss.exists({3'(c), line[c]}) && last_miss[{3'(c), line[c]}] != earlier[c];
        assert (missed == !hit[c])
          else fail($sformatf("PLRU step %0d: cluster %0d line %h in set %0d %0s, the tree PLRU predicts a %0s",
                              step, c, line[c], line[c][5:0], missed ? "missed" : "hit", hit[c] ? "hit" : "miss"));
        if (raced[c]) begin
          longint header;
          longint accepted;
          int     hit_way;
          bit     hit_missed;
          bit     hit_expected;
          // the header cycle follows from the delivery to port 0, and must agree with the L2 beat
          header = last_shown[c * PORTS] - 6 - longint'(miss_half[c]);
          if (missed)
            assert (header == l2_beat0_time[{3'(c), 3'd0}] + ((c < 4) ? 4 : 3))
              else fail($sformatf("cluster %0d: fill of line %h delivered half %0d in cycle %0d, %0d cycles after its L2 beat 0",
                                  c, line[c], miss_half[c], last_shown[c * PORTS], last_shown[c * PORTS] - l2_beat0_time[{3'(c), 3'd0}]));
          accepted = last_fetch[c * PORTS + 1];
          hit_way = model[c][0].find(hit_line[c]);
          hit_missed = last_miss.exists({3'(c), hit_line[c]}) && last_miss[{3'(c), hit_line[c]}] != hit_earlier[c];
          if (trace)
            note($sformatf("PLRU race cluster %0d: hit of way %0d in cycle %0d, victim choice in cycle %0d",
                           c, hit_way, accepted + 2, header + 1));
          hit_expected = 1'b1;
          if (accepted == hit_fetch[c]) begin
            fail($sformatf("PLRU race: cluster %0d port 1 took no fetch", c));
          end else if (accepted + 2 < header + 1) begin
            model[c][0].touch(hit_way);
            model[c][0].fill(line[c]);
          end else if (accepted + 2 == header + 1) begin
            model[c][0].fill_beside_hit(line[c], hit_way);
          end else begin
            hit_expected = accepted <= header + 1 || model[c][0].victim() != hit_way;
            model[c][0].fill(line[c]);
            if (hit_expected) model[c][0].touch(hit_way);
            else model[c][0].fill(hit_line[c]);
          end
          assert (hit_missed == !hit_expected)
            else fail($sformatf("PLRU race: cluster %0d line %h fetched in cycle %0d against a fill header in cycle %0d %0s, expected a %0s",
                                c, hit_line[c], accepted, header, hit_missed ? "missed" : "hit", hit_expected ? "hit" : "miss"));
        end else begin
          way = model[c][set_pick[c]].find(line[c]);
          if (way >= 0) model[c][set_pick[c]].touch(way);
          else model[c][set_pick[c]].fill(line[c]);
        end
      end
    end
  endtask

  // Port first transfers in cycle a. It and port second both raise
  // fetch_valid in a+2, so both are eligible in decision cycle a+3 after idle
  // decisions, and round robin must pick second.
  task automatic test_round_robin(logic [32:0] base);
    int     first_ports  [3];
    int     second_ports [3];
    longint previous     [CLUSTERS];
    bit     armed        [CLUSTERS];

    note("round-robin order of fetch_ready after idle decisions");
    first_ports = '{1, 1, 2};
    second_ports = '{2, 3, 3};
    warm(8'hFF, base, 16);
    wait_idle(2000, "round robin warm-up");
    tick(20);
    rr_check = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int first;
      int second;
      first = first_ports[round % 3];
      second = second_ports[round % 3];
      for (int c = 0; c < CLUSTERS; c++) begin
        previous[c] = last_fetch[c * PORTS + first];
        armed[c] = 1'b1;
        sched[c * PORTS + first].push_fetch(base + 33'((round + c) % 16), 1'b0, 0);
      end
      for (int n = 0; n < 100; n++) begin
        tick(1);
        for (int c = 0; c < CLUSTERS; c++)
          if (armed[c] && last_fetch[c * PORTS + first] != previous[c]) begin
            armed[c] = 1'b0;
            sched[c * PORTS + second].push_fetch(base + 33'((round + c + 5) % 16), 1'b1, last_fetch[c * PORTS + first] + 2);
            sched[c * PORTS + first].push_fetch(base + 33'((round + c + 9) % 16), 1'b1, 0);
          end
      end
      wait_idle(1000, "round robin");
      tick(10);
    end
    rr_check = 1'b0;
  endtask

  // Four misses a partition wait at L2, then their fills reach each partition
  // back to back. Both halves of every line must then hit with the right ops.
  task automatic test_fill_burst(int rounds);
    note("back-to-back fills, then hits of both halves");
    l2_latency_min = 10;
    l2_latency_max = 40;
    for (int round = 0; round < rounds; round++) begin
      logic [32:0] lines [CLUSTERS][PORTS];
      longint      start;
      longint      requests;
      requests = l2_requests;
      l2_hold = 1'b1;
      for (int c = 0; c < CLUSTERS; c++)
        for (int p = 0; p < PORTS; p++) begin
          lines[c][p] = fresh_line();
          sched[c * PORTS + p].push_fetch(lines[c][p], (p + round) % 2 == 1, 0);
        end
      start = cycle;
      while (l2_requests < requests + CLUSTERS * PORTS && cycle < start + 2000) tick(1);
      foreach (l2_pending[i])
        l2_pending[i].due = cycle - 1000 + 8 * longint'(l2_pending[i].tag[5:3]) + longint'(l2_pending[i].tag[2:0]);
      l2_hold = 1'b0;
      wait_idle(2000, "fill burst");
      tick(20);
      for (int c = 0; c < CLUSTERS; c++)
        for (int p = 0; p < PORTS; p++) begin
          sched[c * PORTS + p].push_fetch(lines[c][(p + 1) % PORTS], 1'b0, 0);
          sched[c * PORTS + p].push_fetch(lines[c][(p + 2) % PORTS], 1'b1, 0);
          sched[c * PORTS + p].push_fetch(lines[c][p], 1'b0, 0);
          sched[c * PORTS + p].push_fetch(lines[c][p], 1'b1, 0);
        end
      wait_idle(2000, "fill burst hits");
    end
  endtask

  task automatic check_open_uploads(string when, int count, logic [15:0] allowed);
    logic [31:0] status;
    logic [31:0] open_bits;
    axi_read(12'h080, status);
    axi_read(12'h084, open_bits);
    assert (int'(status[12:8]) == count && status[1] == (count == 16))
      else fail($sformatf("%s: STATUS %h, expected %0d open uploads", when, status, count));
    assert ($countones(open_bits) == count && (open_bits[15:0] & ~allowed) == 16'h0 && open_bits[31:16] == 16'h0)
      else fail($sformatf("%s: OPEN_UPLOADS %h, expected %0d entries among %h", when, open_bits, count, allowed));
  endtask

  // Upload A of cached lines is followed at once by upload B, which stops
  // after two lines. A closes while B stays open, and B's launch is held.
  task automatic test_held_upload(logic [32:0] cached, logic [32:0] fresh);
    note("upload held open behind a closing one");
    warm(8'hFF, cached, 16);
    wait_idle(2000, "held upload warm-up");
    tick(20);
    for (int round = 0; round < 3; round++) begin
      int     a_job;
      int     b_job;
      longint start;
      add_job(cached + 33'(4 * round), 8, cached + 33'(4 * round), 8, 1'b0, 0);
      a_job = jobs.size() - 1;
      add_job(fresh + 33'(16 * round), 6, fresh + 33'(16 * round), 6, 1'b1, 0);
      b_job = jobs.size() - 1;
      jobs[b_job].pause_at = 2;
      jobs[b_job].pause_until = cycle + 100000;
      start = cycle;
      while ((jobs[b_job].sent < 2 || !jobs[a_job].launched) && cycle < start + 3000) tick(1);
      tick(200);
      assert (jobs[b_job].sent == 2 && !jobs[b_job].launched)
        else fail($sformatf("held upload: %0d lines sent, launched %0d", jobs[b_job].sent, jobs[b_job].launched));
      check_open_uploads("upload held after two lines", 1, 16'h0003);
      if (round == 2) begin
        // the core reset aborts it, and it is resent only after the check
        jobs[b_job].not_before = cycle + 100000;
        core_reset(16);
        wait_core_ready(2000);
        check_open_uploads("after a core reset", 0, 16'h0000);
        jobs[b_job].not_before = 0;
      end
      jobs[b_job].pause_until = cycle;
      wait_idle(3000, "held upload");
      check_open_uploads("held upload finished", 0, 16'h0000);
    end
  endtask

  // Launches of programs that no open upload overlaps: with the table
  // empty, one of them over a 4K line boundary and one of 4095 lines, then
  // beside upload B, held open after its first line, ending just below it
  // and starting just above it, and last during a crowd of single-line
  // uploads. Each is taken within LAUNCH_ACCEPT_CYCLES unless an upload
  // opens while it waits. A launch over B waits until B has closed.
  localparam logic [32:0] FREE_BASE = 33'h0_0142_0000;

  task automatic test_free_launches();
    logic [32:0] held;
    logic [32:0] crowd;
    int          held_job;
    int          over_job;
    int          counted;
    longint      start;

    note("launches that overlap no open upload");
    held = FREE_BASE + 33'h2000;
    crowd = FREE_BASE + 33'h3000;
    counted = free_launches;

    // table empty
    add_job(FREE_BASE + 33'd5, 0, FREE_BASE + 33'd5, 1, 1'b0, 0);
    add_job(FREE_BASE + 33'hFF0, 0, FREE_BASE + 33'hFF0, 32, 1'b0, 0);
    add_job(FREE_BASE + 33'h1000, 0, FREE_BASE + 33'h1000, 4095, 1'b0, 0);
    wait_idle(1000, "free launches, table empty");

    // beside a held upload
    add_job(held, 8, held, 0, 1'b0, 0);
    held_job = jobs.size() - 1;
    jobs[held_job].pause_at = 1;
    jobs[held_job].pause_until = cycle + 100000;
    start = cycle;
    while (jobs[held_job].sent < 1 && cycle < start + 200) tick(1);
    tick(20);
    add_job(held - 33'd16, 0, held - 33'd16, 16, 1'b0, 0);
    add_job(held + 33'd8, 0, held + 33'd8, 16, 1'b0, 0);
    add_job(held + 33'd7, 0, held + 33'd7, 1, 1'b0, 0);
    over_job = jobs.size() - 1;
    start = cycle;
    while (!jobs[over_job - 1].launched && cycle < start + 400) tick(1);
    tick(200);
    assert (jobs[over_job - 2].launched && jobs[over_job - 1].launched && !jobs[over_job].launched)
      else fail($sformatf("free launches: launches beside the held upload taken %0d %0d, the one over it %0d",
                          jobs[over_job - 2].launched, jobs[over_job - 1].launched, jobs[over_job].launched));
    jobs[held_job].pause_until = cycle;
    wait_idle(2000, "free launches, held upload");

    // during a crowd
    for (int k = 0; k < 16; k++)
      sched[(k % CLUSTERS) * PORTS + (k / CLUSTERS) % PORTS].push_fetch(crowd + 33'(k), 1'b0, 0);
    wait_idle(2000, "free launches, crowd warm-up");
    for (int k = 0; k < 16; k++) add_job(crowd + 33'(k), 1, crowd + 33'(k), 0, 1'b0, 0);
    for (int k = 0; k < 6; k++) add_job(FREE_BASE + 33'h4000 + 33'(64 * k), 0, FREE_BASE + 33'h4000 + 33'(64 * k), 8, 1'b0, 0);
    wait_idle(2000, "free launches, crowd");

    assert (free_launches - counted >= 5)
      else fail($sformatf("free launches: %0d of the launches were judged free, expected at least 5", free_launches - counted));
    note($sformatf("free launches: %0d judged free, taken within %0d cycles", free_launches - counted, free_launch_max));
  endtask

  // misses in one partition set of every cluster that all hit in the filter,
  // so fills move the partitions' invalidation timing without evicting
  function automatic void background_misses(logic [32:0] base, int count);
    for (int c = 0; c < CLUSTERS; c++)
      for (int i = 0; i < count; i++)
        sched[c * PORTS + i % PORTS].push_fetch(base + 33'(64 * ((i + c) % 8)), 1'(i), 0);
  endfunction

  // Clusters in holders fetch four lines of one filter set, then cluster
  // taker misses four more lines of that set. All four old lines become
  // victims, and once the victim buffer is empty no cluster may hit them.
  // In odd rounds the invalidation queues are first filled by uploads and
  // the old lines are uploaded right behind the misses, so each upload line
  // meets its own victim in the buffer and its launch must wait for it.
  task automatic test_filter_victims(logic [32:0] base, int rounds);
    note("filter victims leave no copy in any cluster");
    l2_latency_min = 8;
    l2_latency_max = 30;
    for (int round = 0; round < rounds; round++) begin
      logic [32:0] old_lines [4];
      logic [32:0] new_lines [4];
      logic [32:0] queue_lines;
      logic [7:0]  holders;
      int          taker;
      int          upload_jobs [4];
      bit          pushed [4];
      logic [31:0] status;
      longint      start;
      bit          race;
      race = round % 2 == 1;
      holders = (round % 4 == 2) ? 8'(rng.between(1, 254)) : 8'hFF;
      taker = int'(rng.below(CLUSTERS));
      queue_lines = 33'h0_00F5_0000 + 33'(16 * round);
      for (int k = 0; k < 4; k++) begin
        old_lines[k] = base + 33'(round) + 33'(512 * k);
        new_lines[k] = base + 33'(round) + 33'(512 * (k + 4));
      end
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c]) begin
          for (int k = 0; k < 4; k++) sched[c * PORTS + k].push_fetch(old_lines[k], k[0], 0);
          if (race)
            for (int k = 0; k < 16; k++) sched[c * PORTS + k % PORTS].push_fetch(queue_lines + 33'(k), 1'b0, 0);
        end
      wait_idle(2000, "filter victims warm-up");
      tick(20);
      if (race)
        for (int k = 0; k < 16; k++) add_job(queue_lines + 33'(k), 1, queue_lines + 33'(k), 0, 1'b0, 0);
      for (int k = 0; k < 4; k++) sched[taker * PORTS + k].push_fetch(new_lines[k], 1'b0, 0);
      background_misses(33'h0_00F6_0028 + 33'(4 * round), 6);
      if (race) begin
        start = cycle;
        while (cycle < start + 3000) begin
          int sent;
          sent = 0;
          for (int k = 0; k < 4; k++)
            if (last_miss.exists({3'(taker), new_lines[k]}) && last_miss[{3'(taker), new_lines[k]}] >= start) sent++;
          if (sent == 4) break;
          tick(1);
        end
        for (int k = 0; k < 4; k++) begin
          add_job(old_lines[k], 1, old_lines[k], 1, 1'b0, 0);
          upload_jobs[k] = jobs.size() - 1;
          pushed[k] = 1'b0;
        end
        start = cycle;
        while (cycle < start + 3000 && !(pushed[0] && pushed[1] && pushed[2] && pushed[3])) begin
          tick(1);
          for (int k = 0; k < 4; k++)
            if (!pushed[k] && jobs[upload_jobs[k]].launched) begin
              pushed[k] = 1'b1;
              for (int c = 0; c < CLUSTERS; c++) sched[c * PORTS + k].push_fetch(old_lines[k], 1'b1, 0);
            end
        end
      end
      wait_idle(3000, "filter victims");
      start = cycle;
      status = 32'hFFFF_FFFF;
      while (status[18:16] != 3'd0 && cycle < start + 2000) begin
        axi_read(12'h080, status);
        tick(4);
      end
      assert (status[18:16] == 3'd0) else fail($sformatf("filter victims: STATUS %h, victims never left", status));
      // refetched after their launches in odd rounds, so only even rounds know them gone
      if (!race)
        for (int c = 0; c < CLUSTERS; c++)
          for (int k = 0; k < 4; k++) gone_since[{3'(c), old_lines[k]}] = cycle;
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c] || c == taker)
          for (int k = 0; k < 4; k++) sched[c * PORTS + (k + round) % PORTS].push_fetch(old_lines[k], ~k[0], 0);
      wait_idle(2000, "filter victims refetch");
    end
  endtask

  // Lines of four partition sets are thrashed in every cluster, so the filter
  // still names clusters that no longer hold half of them. Their uploads then
  // give invalidations that clear a way and ones that find nothing, while
  // more misses fill the partitions.
  task automatic test_mixed_invalidations(logic [32:0] base);
    note("invalidations with and without a match, with fills");
    for (int set = 0; set < 4; set++) background_misses(base + 33'(set), 10);
    wait_idle(4000, "mixed invalidations warm-up");
    tick(20);
    for (int set = 0; set < 4; set++)
      for (int j = 0; j < 8; j++) add_job(base + 33'(set) + 33'(64 * j), 1, base + 33'(set) + 33'(64 * j), 0, 1'b0, 0);
    add_job(base, 0, base, 4 + 64 * 7, 1'b0, 0);
    background_misses(base + 33'd8, 12);
    wait_idle(4000, "mixed invalidations");
    for (int set = 0; set < 4; set++)
      for (int c = 0; c < CLUSTERS; c++)
        for (int j = 0; j < 8; j++) sched[c * PORTS + j % PORTS].push_fetch(base + 33'(set) + 33'(64 * j), 1'(j + c), 0);
    wait_idle(4000, "mixed invalidations refetch");
  endtask

  // Single-line uploads, each of a line cached in two clusters, fill every
  // invalidation queue so that many uploads are open at once. Upload B then
  // opens behind them and stops before its last line. It must stay open in
  // whichever entry it took while the others close.
  task automatic test_upload_ladder(logic [32:0] base, logic [32:0] fresh, int rounds);
    note("many uploads open at once, one held behind them");
    for (int round = 0; round < rounds; round++) begin
      int          backlog;
      int          b_job;
      logic [32:0] lines;
      logic [31:0] open_bits;
      longint      start;
      backlog = 8 + 2 * round;
      lines = base + 33'(64 * round);
      for (int k = 0; k < backlog; k++)
        for (int n = 0; n < 2 + round % 2; n++)
          sched[((k + 3 * n) % CLUSTERS) * PORTS + k % PORTS].push_fetch(lines + 33'(k), 1'b0, 0);
      wait_idle(3000, "upload ladder warm-up");
      tick(20);
      status_open_max = 0;
      status_watch = 1'b1;
      for (int k = 0; k < backlog; k++) add_job(lines + 33'(k), 1, lines + 33'(k), 0, 1'b0, 0);
      add_job(fresh + 33'(4 * round), 3, fresh + 33'(4 * round), 3, 1'b1, 0);
      b_job = jobs.size() - 1;
      jobs[b_job].pause_at = 2;
      jobs[b_job].pause_until = cycle + 100000;
      start = cycle;
      while (jobs[b_job].sent < 2 && cycle < start + 3000) tick(1);
      tick(400);
      status_watch = 1'b0;
      tick(20);
      axi_read(12'h084, open_bits);
      note($sformatf("ladder round %0d: %0d uploads ahead, at most %0d open, the held one in OPEN_UPLOADS %h",
                     round, backlog, status_open_max, open_bits));
      check_open_uploads("upload held behind a backlog", 1, 16'hFFFF);
      jobs[b_job].pause_until = cycle;
      wait_idle(3000, "upload ladder");
      check_open_uploads("upload ladder finished", 0, 16'h0000);
    end
  endtask

  // Bursts of single-line uploads, each line cached in one cluster and the
  // clusters taken in turn, keep all eight partitions invalidating at once.
  // The acknowledges then hold uploads open at the filter's full pace, which
  // fills the table further than the ladder does. Upload B opens at the end
  // of each burst, near the peak, so that it takes one of table entries 10
  // to 13, and stops before its last line. It must stay open, and its
  // launch held, while the burst drains.
  task automatic test_upload_crowd(logic [32:0] base, logic [32:0] fresh, int rounds);
    note("bursts of uploads crowding the upload table, one held at the peak");
    for (int round = 0; round < rounds; round++) begin
      int          burst;
      int          b_job;
      logic [32:0] lines;
      logic [31:0] open_bits;
      longint      start;
      burst = 10 + round % 4;
      lines = base + 33'(64 * round);
      for (int k = 0; k < burst; k++)
        sched[(k % CLUSTERS) * PORTS + (k / CLUSTERS) % PORTS].push_fetch(lines + 33'(k), 1'b0, 0);
      wait_idle(3000, "upload crowd warm-up");
      tick(20);
      status_open_max = 0;
      status_watch = 1'b1;
      for (int k = 0; k < burst; k++) add_job(lines + 33'(k), 1, lines + 33'(k), 0, 1'b0, 0);
      add_job(fresh + 33'(4 * round), 3, fresh + 33'(4 * round), 3, 1'b1, 0);
      b_job = jobs.size() - 1;
      jobs[b_job].pause_at = 2;
      jobs[b_job].pause_until = cycle + 100000;
      start = cycle;
      while (jobs[b_job].sent < 2 && cycle < start + 3000) tick(1);
      tick(200);
      status_watch = 1'b0;
      axi_read(12'h084, open_bits);
      note($sformatf("crowd round %0d: %0d uploads, at most %0d open seen, the held one in OPEN_UPLOADS %h",
                     round, burst, status_open_max, open_bits));
      check_open_uploads("upload held behind a crowd", 1, 16'hFFFF);
      jobs[b_job].pause_until = cycle;
      wait_idle(3000, "upload crowd");

      for (int k = 0; k < burst; k++) gone_since[{3'(k % CLUSTERS), lines + 33'(k)}] = cycle;
      for (int k = 0; k < burst; k++)
        sched[(k % CLUSTERS) * PORTS + (k / CLUSTERS + 1) % PORTS].push_fetch(lines + 33'(k), 1'b1, 0);
      wait_idle(3000, "upload crowd refetch");
    end
    check_open_uploads("upload crowd finished", 0, 16'h0000);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    logic [32:0] program_a;
    logic [32:0] region_b;
    logic [32:0] region_u;
    longint      window;
    longint      start_ops [CLUSTERS];
    longint      lowest;
    longint      lookups;
    longint      start_time;
    real         hit_ops;
    real         filter_rate;

    program_a = 33'h0_0004_0000;
    region_b = 33'h0_0010_0000;
    region_u = 33'h0_0020_0000;
    start_bench(1'b1);

    // warm program A in every cluster
    l2_latency_min = 20;
    l2_latency_max = 60;
    warm(8'hFF, program_a, 64);
    wait_idle(8000, "workload warm-up");

    // sustained hits
    drain_check = 1'b1;
    generators(GEN_RANDOM, program_a, 64);
    tick(100);
    window = 2400;
    foreach (start_ops[c]) start_ops[c] = ops_done[c];
    tick(int'(window));
    lowest = -1;
    foreach (start_ops[c])
      if (lowest < 0 || ops_done[c] - start_ops[c] < lowest) lowest = ops_done[c] - start_ops[c];
    hit_ops = real'(lowest) / real'(window);
    $display("FIGURE hit_ops_per_cycle %0.3f", hit_ops);
    stop_generators();
    drain_check = 1'b0;
    wait_idle(2000, "workload hit phase");

    // uploads of new code and misses on fresh lines keep the filter busy
    foreach (sched[q]) begin
      sched[q].mode = GEN_STRIDE;
      sched[q].base = region_b + 33'(16 * q);
      sched[q].chunk = 16;
      sched[q].stride = 512;
      sched[q].position = 0;
    end
    upload(region_u, 2000);
    tick(200);
    lookups = up_lines + l2_requests;
    start_time = cycle;
    tick(2400);
    filter_rate = real'(up_lines + l2_requests - lookups) / real'(cycle - start_time);
    $display("FIGURE filter_lookups_per_cycle %0.3f", filter_rate);
    stop_generators();
    wait_idle(8000, "workload filter phase");

    // mixed traffic: hits, misses, a re-upload of cached code, stalls
    l2_latency_min = 10;
    l2_latency_max = 80;
    l2_ready_pct = 85;
    for (int q = 0; q < PORTS_ALL; q++) begin
      if (q < 16) begin
        sched[q].mode = GEN_RANDOM;
        sched[q].base = program_a;
        sched[q].lines = 64;
        sched[q].ready_pct = 80;
      end else begin
        sched[q].mode = GEN_LOOP;
        sched[q].base = program_a + 33'(64 * (q % 4));
        sched[q].lines = 96;
        sched[q].position = q;
        sched[q].ready_pct = 90;
        sched[q].flush_per_mille = 5;
      end
    end
    tick(500);
    upload(program_a + 33'd8, 24);
    tick(1200);
    upload(program_a + 33'd40, 16);
    tick(1200);
    stop_generators();
    wait_idle(8000, "workload mixed phase");
    check_status_idle("workload end");
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    note($sformatf("%0d hit requests timed, %0d L2 requests, %0d upload lines, %0d launches",
                   hit_requests, l2_requests, up_lines, launches));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: review findings R1 to R10
  // ==========================================================================
  task automatic test_review();
    logic [32:0] lines_a [CLUSTERS];
    logic [32:0] code_base;
    logic [32:0] other;
    longint      start_ops [CLUSTERS];
    longint      start_time;
    int          count [CLUSTERS];
    longint      issued [CLUSTERS];

    start_bench(1'b1);

    // R1: flush with a miss outstanding, alone, merged and before the grant
    note("R1 flush with a miss outstanding");
    l2_latency_min = 120;
    l2_latency_max = 160;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        logic [32:0] miss_line;
        logic [32:0] next_line;
        int          q;
        q = c * PORTS + p;
        miss_line = fresh_line();
        next_line = fresh_line();
        case (c % 3)
          0: begin
            sched[q].push_fetch(miss_line, 1'b0, 0);
            sched[q].push_flush(cycle + 50);
            sched[q].push_fetch(next_line, 1'b1, cycle + 51);
          end
          1: begin
            sched[q].push_fetch(miss_line, 1'b1, 0);
            sched[c * PORTS + (p + 1) % PORTS].push_fetch(miss_line, 1'b0, cycle + 2);
            sched[q].push_flush(cycle + 40);
            sched[q].push_fetch(next_line, 1'b0, cycle + 41);
          end
          default: begin
            sched[q].push_fetch(miss_line, 1'b0, 0);
            sched[q].push_flush(cycle + 4);
            sched[q].push_fetch(next_line, 1'b0, cycle + 5);
            sched[q].push_fetch(miss_line, 1'b1, 0);
          end
        endcase
      end
      wait_idle(3000, "R1");
    end

    // R9: back-to-back fills to one set, all lines hit afterwards
    note("R9 back-to-back fills to one set");
    l2_latency_min = 30;
    l2_latency_max = 30;
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [32:0] base;
      base = 33'h0_0030_0000 + 33'(c * 4096) + 33'(c);
      for (int p = 0; p < 3; p++) sched[c * PORTS + p].push_fetch(base + 33'(64 * p), 1'b0, 0);
    end
    wait_idle(1000, "R9 fills");
    tick(20);
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [32:0] base;
      base = 33'h0_0030_0000 + 33'(c * 4096) + 33'(c);
      for (int p = 0; p < 3; p++) begin
        sched[c * PORTS + 3].push_fetch(base + 33'(64 * p), 1'b1, 0);
        sched[c * PORTS + p].push_fetch(base + 33'(64 * p), 1'b0, 0);
      end
    end
    wait_idle(1000, "R9 hits");

    // R2 and R4: four ports of every cluster hit at once, stalls and steady drain
    note("R2 R4 contention and op_ready stalls");
    code_base = 33'h0_0040_0000;
    other = 33'h0_0040_0040;
    l2_latency_min = 10;
    l2_latency_max = 40;
    warm(8'hFF, code_base, 64);
    warm(8'hFF, other, 64);
    wait_idle(4000, "R2 warm-up");
    tick(20);
    for (int round = 0; round < 12; round++) begin
      foreach (sched[q]) sched[q].push_fetch(code_base + 33'(rng.below(64)), rng.below(2) != 0, cycle + 2);
      tick(8);
    end
    wait_idle(1000, "R2");
    generators(GEN_RANDOM, code_base, 64);
    foreach (sched[q]) sched[q].ready_pct = 35 + 10 * (q % 6);
    tick(1500);
    foreach (sched[q]) sched[q].ready_pct = 100;
    tick(20);
    drain_check = 1'b1;
    tick(400);
    drain_check = 1'b0;
    stop_generators();
    wait_idle(1000, "R4");

    // R6: re-upload code cached everywhere while another program hits
    note("R6 upload over cached code while hits continue");
    generators(GEN_RANDOM, code_base, 64);
    tick(50);
    foreach (start_ops[c]) start_ops[c] = ops_done[c];
    start_time = cycle;
    upload(other, 64);
    while (jobs[jobs.size() - 1].launch_time < 0 && cycle < start_time + 6000) tick(1);
    begin
      longint span;
      real    lowest;
      span = cycle - start_time;
      lowest = 100.0;
      foreach (start_ops[c])
        if (real'(ops_done[c] - start_ops[c]) / real'(span) < lowest) lowest = real'(ops_done[c] - start_ops[c]) / real'(span);
      note($sformatf("R6 upload of 64 cached lines took %0d cycles, lowest cluster hit rate %0.2f ops a cycle", span, lowest));
      assert (lowest >= 2.0) else fail($sformatf("R6 hits fell to %0.2f ops a cycle during the upload", lowest));
    end
    stop_generators();
    wait_idle(2000, "R6");
    foreach (sched[q]) sched[q].push_fetch(other + 33'(q), 1'b1, 0);
    wait_idle(2000, "R6 refetch");

    // R5: partial re-upload inside a program, launch held until the last acknowledge
    note("R5 partial re-upload and launch of the whole program");
    code_base = 33'h0_0050_0000;
    warm(8'b0010_0000, code_base, 64);
    wait_idle(2000, "R5 warm-up");
    tick(20);
    sched[5 * PORTS].mode = GEN_LOOP;
    sched[5 * PORTS].base = code_base + 33'd40;
    sched[5 * PORTS].lines = 1;
    sched[5 * PORTS + 1].mode = GEN_LOOP;
    sched[5 * PORTS + 1].base = code_base + 33'd62;
    sched[5 * PORTS + 1].lines = 2;
    add_job(code_base + 33'd32, 32, code_base, 64, 1'b1, 0);
    start_time = cycle;
    while (jobs[jobs.size() - 1].launch_time < 0 && cycle < start_time + 4000) tick(1);
    note($sformatf("R5 launch accepted %0d cycles after the upload started", cycle - start_time));
    tick(200);
    stop_generators();
    wait_idle(2000, "R5");

    // sixteen open uploads: single lines cached in every cluster, sent back to back
    note("upload table full");
    code_base = 33'h0_0058_0000;
    warm(8'hFF, code_base, 48);
    wait_idle(3000, "full table warm-up");
    status_watch = 1'b1;
    for (int i = 0; i < 48; i++) add_job(code_base + 33'(i), 1, code_base + 33'(i), 0, 1'b0, 0);
    background_misses(33'h0_00F7_0030, 16);
    add_job(code_base, 0, code_base, 48, 1'b0, cycle + 150);
    wait_idle(3000, "full table");
    for (int c = 0; c < CLUSTERS; c++)
      for (int i = 0; i < 48; i++) sched[c * PORTS + i % PORTS].push_fetch(code_base + 33'(i), 1'(i / 4 + c), 0);
    wait_idle(4000, "full table refetch");
    status_watch = 1'b0;
    tick(40);
    note($sformatf("at most %0d open uploads seen, upload_full %0d, at most %0d victims",
                   status_open_max, status_full_seen, status_victims_max));

    // R10: lookups of the filling line in every cycle around the fill, then an invalidation
    note("R10 lookups during a fill, then invalidation");
    for (int round = 0; round < 2; round++) begin
      foreach (lines_a[c]) begin
        lines_a[c] = fresh_line();
        l2_next_latency[{3'(c), 3'd0}] = 40;
        count[c] = l2_issue_count[{3'(c), 3'd0}];
        sched[c * PORTS].push_fetch(lines_a[c], 1'b0, 0);
      end
      foreach (issued[c]) issued[c] = -1;
      start_time = cycle;
      while (cycle < start_time + 400) begin
        bit pending;
        pending = 1'b0;
        foreach (issued[c]) begin
          if (issued[c] < 0 && l2_issue_count[{3'(c), 3'd0}] != count[c]) begin
            issued[c] = l2_issue_time[{3'(c), 3'd0}];
            for (int p = 1; p < PORTS; p++)
              sched[c * PORTS + p].push_fetch(lines_a[c], p[0], issued[c] + 40 - 10 + round + 3 * c + p);
          end
          if (issued[c] < 0) pending = 1'b1;
        end
        if (!pending) break;
        tick(1);
      end
      wait_idle(2000, "R10 fills");
      foreach (lines_a[c]) upload(lines_a[c], 1);
      wait_idle(2000, "R10 uploads");
      foreach (lines_a[c]) begin
        sched[c * PORTS].push_fetch(lines_a[c], 1'b0, 0);
        sched[c * PORTS + 2].push_fetch(lines_a[c], 1'b1, 0);
      end
      wait_idle(2000, "R10 refetch");
    end

    test_round_robin(33'h0_00F8_0000);
    test_fill_burst(2);
    test_held_upload(33'h0_00F9_0000, 33'h0_00FA_0000);
    test_free_launches();
    test_upload_ladder(33'h0_00FB_0000, 33'h0_00FC_0000, 16);
    test_upload_crowd(33'h0_0140_0000, 33'h0_0141_0000, 8);
    check_status_idle("review end");
  endtask

  // ==========================================================================
  // Directed replays of the protocol-model counterexamples
  // ==========================================================================
  // Every round takes a filter set of its own in a region no other case
  // uses. Sets stay below 64 so that the partition set W[8:3] is new as well,
  // and four fills from the PLRU reset state then take four distinct ways.
  localparam logic [32:0] MODEL_BASE = 33'h0_0130_0000;

  int model_set = 0;

  function automatic int misses_of(int c, logic [32:0] line);
    return miss_total.exists({3'(c), line}) ? miss_total[{3'(c), line}] : 0;
  endfunction

  function automatic logic [32:0] set_line(int set, int k);
    return MODEL_BASE + 33'(set) + 33'(512 * k);
  endfunction

  function automatic int next_model_set();
    model_set++;
    if (model_set >= 64) fail("model counterexamples ran out of fresh partition sets");
    return model_set;
  endfunction

  // Each listed cluster fetches both halves of a job's line in the cycle
  // after that job's launch is taken, so a copy that survived the launch
  // is hit at once.
  task automatic refetch_on_launch(int first_job, int count, logic [7:0] clusters, int limit, string when);
    bit     pushed [8];
    int     done;
    longint start;
    foreach (pushed[j]) pushed[j] = 1'b0;
    done = 0;
    start = cycle;
    while (done < count && cycle < start + limit) begin
      for (int j = 0; j < count; j++)
        if (!pushed[j] && jobs[first_job + j].launched) begin
          logic [32:0] line;
          pushed[j] = 1'b1;
          done++;
          line = jobs[first_job + j].launch_first;
          for (int c = 0; c < CLUSTERS; c++)
            if (clusters[c]) begin
              sched[c * PORTS + 2 * (j % 2)].push_fetch(line, 1'b0, 0);
              sched[c * PORTS + 2 * (j % 2) + 1].push_fetch(line, 1'b1, 0);
            end
        end
      tick(1);
    end
    if (done < count) fail($sformatf("%s: %0d of %0d launches taken after %0d cycles", when, done, count, limit));
  endtask

  // Holders cache lines 0 to 3 of a filter set, which fill its four ways.
  // Cluster taker then misses line 4 of the set, which evicts one of them,
  // and single-line uploads of lines 0 to 3 follow, each with its launch.
  // Early rounds start the uploads at a range of offsets from the miss, so
  // that some upload line takes the slot right behind the eviction of its own
  // line. Late rounds start them once the miss has reached L2, with every
  // other cluster holding the lines, so the victim's upload finds it still
  // in the victim buffer. Every holder refetches a line as its launch is
  // taken and must miss and get the new code.
  task automatic test_upload_behind_victim(int rounds, bit late);
    note(late ? "upload of a line held in the victim buffer" : "upload line in the slot after a miss that evicts it");
    l2_latency_min = 10;
    l2_latency_max = 14;
    for (int round = 0; round < rounds; round++) begin
      int          set;
      int          taker;
      int          offset;
      int          first_job;
      logic [7:0]  holders;
      logic [32:0] line;
      longint      start;
      set = next_model_set();
      taker = (round + 2) % CLUSTERS;
      holders = late ? ~(8'h01 << taker) : (8'h01 << (round % CLUSTERS)) | (8'h01 << ((round + 5) % CLUSTERS));
      offset = 6 + round % 16;
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c])
          for (int k = 0; k < 4; k++) sched[c * PORTS + k].push_fetch(set_line(set, k), k[0], 0);
      wait_idle(2000, "victim upload warm-up");
      tick(20);
      line = set_line(set, 4);
      start = cycle;
      sched[taker * PORTS].push_fetch(line, 1'b0, 0);
      if (late) begin
        while (misses_of(taker, line) == 0 && cycle < start + 400) tick(1);
        if (misses_of(taker, line) == 0) fail($sformatf("victim upload: cluster %0d sent no miss for line %h", taker, line));
      end
      first_job = jobs.size();
      for (int k = 0; k < 4; k++) add_job(set_line(set, k), 1, set_line(set, k), 1, 1'b0, late ? 0 : start + offset);
      refetch_on_launch(first_job, 4, holders, 3000, "victim upload");
      wait_idle(3000, "victim upload refetch");
      note($sformatf("victim upload round %0d: miss of %h in cycle %0d, first upload line in cycle %0d",
                     round, line, last_miss.exists({3'(taker), line}) ? last_miss[{3'(taker), line}] : -1,
                     jobs[first_job].first_time));
    end
  endtask

  // Cluster taker misses line A while cluster holder has it cached, and two
  // single-line uploads of A follow close behind, the second launched. The
  // two upload lookups of one set run in back-to-back slots, so the second
  // must see the first's clear through the bypass. In even rounds the holder
  // keeps fetching A on three ports, so a second invalidation would cost it a
  // second miss. Both clusters refetch A as the launch is taken.
  task automatic test_double_upload(int rounds);
    note("two uploads of one line in back-to-back filter slots");
    l2_latency_min = 10;
    l2_latency_max = 14;
    for (int round = 0; round < rounds; round++) begin
      int          set;
      int          holder;
      int          taker;
      int          holder_before;
      int          taker_before;
      int          first_job;
      bit          busy;
      logic [32:0] line;
      longint      start;
      set = next_model_set();
      holder = round % CLUSTERS;
      taker = (round + 3) % CLUSTERS;
      busy = round % 2 == 0;
      line = set_line(set, 0);
      sched[holder * PORTS].push_fetch(line, 1'b0, 0);
      wait_idle(2000, "double upload warm-up");
      tick(20);
      holder_before = misses_of(holder, line);
      taker_before = misses_of(taker, line);
      if (busy)
        for (int p = 1; p < PORTS; p++) begin
          sched[holder * PORTS + p].mode = GEN_LOOP;
          sched[holder * PORTS + p].base = line;
          sched[holder * PORTS + p].lines = 1;
          sched[holder * PORTS + p].position = p;
        end
      l2_next_latency[{3'(taker), 3'd0}] = 40;
      start = cycle;
      sched[taker * PORTS].push_fetch(line, 1'(round / 2), 0);
      first_job = jobs.size();
      add_job(line, 1, line, 0, 1'b0, start + (round / 2) * 2);
      add_job(line, 1, line, 1, 1'b0, start + (round / 2) * 2);
      refetch_on_launch(first_job + 1, 1, (8'h01 << holder) | (8'h01 << taker), 3000, "double upload");
      tick(40);
      stop_generators();
      wait_idle(3000, "double upload refetch");
      note($sformatf("double upload round %0d: miss of %h in cycle %0d, upload lines in cycles %0d and %0d",
                     round, line, last_miss.exists({3'(taker), line}) ? last_miss[{3'(taker), line}] : -1,
                     jobs[first_job].first_time, jobs[first_job + 1].first_time));
      assert (misses_of(holder, line) - holder_before == 1)
        else fail($sformatf("double upload: cluster %0d sent %0d misses for line %h after two uploads, expected one (one invalidation)",
                            holder, misses_of(holder, line) - holder_before, line));
      assert (misses_of(taker, line) - taker_before inside {[1:3]})
        else fail($sformatf("double upload: cluster %0d sent %0d misses for line %h, expected one to three",
                            taker, misses_of(taker, line) - taker_before, line));
    end
  endtask

  // Holders fill the four ways of a filter set, then five to eight other
  // clusters miss new lines of that set in one cycle. Their lookups follow
  // each other slot by slot, each needs a victim, and the victim buffer fills
  // while more misses wait for an entry. Every miss completes with a single
  // L2 request, and once the buffer is empty no holder hits an old line.
  task automatic test_victim_reservation(int rounds);
    note("misses needing victims back to back while the victim buffer fills");
    l2_latency_min = 20;
    l2_latency_max = 60;
    for (int round = 0; round < rounds; round++) begin
      int          set;
      int          takers;
      int          earlier [CLUSTERS];
      logic [7:0]  holders;
      logic [31:0] status;
      longint      start;
      set = next_model_set();
      takers = 5 + round % 4;
      holders = (round % 2 == 0) ? 8'hFF : 8'(8'h11 << (round % 4));
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c])
          for (int k = 0; k < 4; k++) sched[c * PORTS + k].push_fetch(set_line(set, k), k[0], 0);
      wait_idle(2000, "victim reservation warm-up");
      tick(20);
      status_victims_max = 0;
      status_watch = 1'b1;
      for (int i = 0; i < takers; i++) begin
        int c;
        c = (round + i) % CLUSTERS;
        earlier[c] = misses_of(c, set_line(set, 4 + i));
        sched[c * PORTS + i % PORTS].push_fetch(set_line(set, 4 + i), 1'(i), 0);
      end
      wait_idle(3000, "victim reservation");
      start = cycle;
      status = 32'hFFFF_FFFF;
      while (status[18:16] != 3'd0 && cycle < start + 2000) begin
        axi_read(12'h080, status);
        tick(4);
      end
      status_watch = 1'b0;
      assert (status[18:16] == 3'd0) else fail($sformatf("victim reservation: STATUS %h, victims never left", status));
      note($sformatf("victim reservation round %0d: %0d misses, at most %0d victims seen", round, takers, status_victims_max));
      for (int i = 0; i < takers; i++) begin
        int c;
        c = (round + i) % CLUSTERS;
        assert (misses_of(c, set_line(set, 4 + i)) - earlier[c] == 1)
          else fail($sformatf("victim reservation: cluster %0d sent %0d misses for line %h, expected one",
                              c, misses_of(c, set_line(set, 4 + i)) - earlier[c], set_line(set, 4 + i)));
      end
      // four evictions in a row take all four ways, so every old line is gone
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c])
          for (int k = 0; k < 4; k++) gone_since[{3'(c), set_line(set, k)}] = cycle;
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c])
          for (int k = 0; k < 4; k++) sched[c * PORTS + (k + 1) % PORTS].push_fetch(set_line(set, k), ~k[0], 0);
      wait_idle(3000, "victim reservation refetch");
    end
  endtask

  // Beat 0 of a fill goes to banks 0 and 1, beat 1 to banks 2 and 3 a cycle
  // later. Two lines of one partition set fill back to back in every cluster,
  // then every port reads both halves of both lines, so ops 2 and 3 must not
  // carry ops 6 and 7 of either beat.
  task automatic test_fill_beats(int rounds);
    note("fill beats into their own bank pairs, then hits of both halves");
    for (int round = 0; round < rounds; round++) begin
      int set;
      set = next_model_set();
      for (int c = 0; c < CLUSTERS; c++) begin
        l2_next_latency[{3'(c), 3'd0}] = 30;
        l2_next_latency[{3'(c), 3'd1}] = 31 + round;
        sched[c * PORTS].push_fetch(set_line(set, 0), 1'(round), 0);
        sched[c * PORTS + 1].push_fetch(set_line(set, 1), 1'(round + 1), 0);
      end
      wait_idle(2000, "fill beats");
      tick(20);
      for (int c = 0; c < CLUSTERS; c++)
        for (int p = 0; p < PORTS; p++) begin
          sched[c * PORTS + p].push_fetch(set_line(set, p % 2), 1'b0, 0);
          sched[c * PORTS + p].push_fetch(set_line(set, p % 2), 1'b1, 0);
          sched[c * PORTS + p].push_fetch(set_line(set, 1 - p % 2), 1'b1, 0);
          sched[c * PORTS + p].push_fetch(set_line(set, 1 - p % 2), 1'b0, 0);
        end
      wait_idle(2000, "fill beats hits");
    end
  endtask

  // Holders fill the four ways of a filter set one line at a time, so line
  // k takes way k, then cluster taker misses four new lines of the set,
  // which turns all four old lines into victims in the order of the
  // filter's replacement pointer. Single-line uploads of the old lines
  // follow, the third victim's first and the fourth's next. Each upload line
  // waits for its victim to leave the buffer, and victims leave in the order
  // of eviction, so STATUS never shows more victims than open uploads, and
  // once the first upload has closed it shows at most the fourth victim. No
  // holder may hit an old line afterwards.
  task automatic test_victim_uploads(int rounds);
    int          set;
    int          pointer;
    int          misses [4];
    int          left;
    logic [31:0] status;

    note("uploads of four lines held in the victim buffer");
    l2_latency_min = 10;
    l2_latency_max = 14;

    // One eviction in a set of cluster 0, then a refetch of the four lines
    // shows which way the pointer named. The refetch miss evicts once more.
    set = next_model_set();
    for (int k = 0; k < 4; k++) begin
      sched[k].push_fetch(set_line(set, k), 1'b0, 0);
      wait_idle(2000, "victim order warm-up");
    end
    sched[PORTS].push_fetch(set_line(set, 4), 1'b0, 0);
    wait_idle(2000, "victim order eviction");
    status = 32'hFFFF_FFFF;
    for (int n = 0; n < 200 && status[18:16] != 3'd0; n++) begin
      axi_read(12'h080, status);
      tick(4);
    end
    for (int k = 0; k < 4; k++) misses[k] = misses_of(0, set_line(set, k));
    for (int k = 0; k < 4; k++) sched[k].push_fetch(set_line(set, k), 1'b1, 0);
    wait_idle(2000, "victim order refetch");
    left = -1;
    for (int k = 0; k < 4; k++)
      if (misses_of(0, set_line(set, k)) != misses[k]) begin
        if (left >= 0) fail($sformatf("victim order: lines %0d and %0d both left the filter set", left, k));
        left = k;
      end
    if (left < 0) fail("victim order: no line left the filter set");
    pointer = (left + 2) % 4;
    tick(20);

    for (int round = 0; round < rounds; round++) begin
      int          taker;
      int          first_job;
      int          sent;
      int          samples;
      int          order [4];
      bit          opened;
      logic [7:0]  holders;
      longint      start;
      set = next_model_set();
      taker = (3 * round + 1) % CLUSTERS;
      holders = ~(8'h01 << taker);
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < CLUSTERS; c++)
          if (holders[c]) sched[c * PORTS + k].push_fetch(set_line(set, k), k[0], 0);
        wait_idle(2000, "victim uploads warm-up");
      end
      tick(20);

      // four evictions, then the uploads once every miss has reached L2
      start = cycle;
      for (int k = 0; k < 4; k++) sched[taker * PORTS + k].push_fetch(set_line(set, 4 + k), 1'b0, 0);
      sent = 0;
      while (sent < 4 && cycle < start + 400) begin
        tick(1);
        sent = 0;
        for (int k = 0; k < 4; k++) sent += int'(misses_of(taker, set_line(set, 4 + k)) != 0);
      end
      if (sent < 4) fail($sformatf("victim uploads: cluster %0d sent %0d of its four misses", taker, sent));
      order = '{(pointer + 2) % 4, (pointer + 3) % 4, pointer, (pointer + 1) % 4};
      first_job = jobs.size();
      foreach (order[j]) add_job(set_line(set, order[j]), 1, set_line(set, order[j]), 0, 1'b0, 0);
      opened = 1'b0;
      while (!opened && cycle < start + 1000) begin
        tick(1);
        opened = 1'b1;
        for (int j = 0; j < 4; j++) if (jobs[first_job + j].first_time < 0) opened = 1'b0;
      end
      tick(2);

      // STATUS as fast as the control port allows
      samples = 0;
      do begin
        axi_read(12'h080, status);
        samples++;
        assert (status[12:8] >= {2'b00, status[18:16]} && (status[12:8] > 5'd3 || status[18:16] <= 3'd1))
          else fail($sformatf("victim uploads: STATUS %h shows %0d victims with %0d uploads open, so an upload closed before its victim left",
                              status, status[18:16], status[12:8]));
      end while ((status[12:8] != 5'd0 || status[18:16] != 3'd0) && cycle < start + 3000);
      note($sformatf("victim uploads round %0d: %0d STATUS reads until the uploads and victims were gone", round, samples));
      wait_idle(2000, "victim uploads");

      // the refetch evicts the four new lines, which keeps the pointer in step
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c])
          for (int k = 0; k < 4; k++) gone_since[{3'(c), set_line(set, k)}] = cycle;
      for (int c = 0; c < CLUSTERS; c++)
        if (holders[c])
          for (int k = 0; k < 4; k++) sched[c * PORTS + (k + 1) % PORTS].push_fetch(set_line(set, k), ~k[0], 0);
      wait_idle(2000, "victim uploads refetch");
    end
    test_victim_entry_reuse(pointer, 12);
    test_full_table(8);
  endtask

  // Victim entry 0 keeps its line while a later eviction fills entry 1.
  // Holder 0 caches four lines of one filter set and holder 1 four of
  // another, line k in way k, and both cache two lines of a third set. The
  // uploads of those two lines queue invalidations at both holders just
  // before two takers miss a fifth line of each set, so both victims wait in
  // the buffer behind them. Each victim's line is then uploaded, first the
  // victim of entry 0, and each upload must stay open until its own victim
  // has left, so STATUS never shows more victims than open uploads.
  localparam logic [32:0] REUSE_BASE = 33'h0_0150_0040;

  task automatic test_victim_entry_reuse(int pointer, int rounds);
    note("uploads of two victims while the victim buffer holds both");
    for (int round = 0; round < rounds; round++) begin
      logic [32:0] lines   [3];
      logic [32:0] victims [2];
      int          holder  [2];
      int          taker   [2];
      int          earlier [2];
      longint      sent    [2];
      int          first;
      int          job;
      int          samples;
      logic [31:0] status;
      longint      start;
      for (int s = 0; s < 3; s++) lines[s] = REUSE_BASE + 33'(3 * round + s);
      holder[0] = round % CLUSTERS;
      holder[1] = (round + 3) % CLUSTERS;
      taker[0] = (round + 5) % CLUSTERS;
      taker[1] = (round + 6) % CLUSTERS;

      // one line at a time, so that line k takes way k of its filter set
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 2; s++) sched[holder[s] * PORTS + s].push_fetch(lines[s] + 33'(512 * k), k[0], 0);
        if (k < 2)
          for (int s = 0; s < 2; s++) sched[holder[s] * PORTS + 2 + k].push_fetch(lines[2] + 33'(512 * k), 1'b0, 0);
        wait_idle(2000, "victim entry warm-up");
      end
      tick(20);

      // uploads of the shared lines, then both misses close behind them
      start = cycle;
      for (int s = 0; s < 2; s++) begin
        earlier[s] = misses_of(taker[s], lines[s] + 33'(2048));
        sched[taker[s] * PORTS].push_fetch(lines[s] + 33'(2048), 1'b0, 0);
      end
      for (int k = 0; k < 2; k++) add_job(lines[2] + 33'(512 * k), 1, lines[2] + 33'(512 * k), 0, 1'b0, start + 3 + round % 4);
      sent = '{-1, -1};
      while ((sent[0] < 0 || sent[1] < 0) && cycle < start + 400) begin
        tick(1);
        for (int s = 0; s < 2; s++)
          if (sent[s] < 0 && misses_of(taker[s], lines[s] + 33'(2048)) != earlier[s]) sent[s] = cycle;
      end
      if (sent[0] < 0 || sent[1] < 0) fail($sformatf("victim entry: a taker sent no miss (round %0d)", round));

      // the miss that reached L2 first evicted the way of the pointer into entry 0
      first = (sent[1] < sent[0]) ? 1 : 0;
      victims[0] = lines[first] + 33'(512 * pointer);
      victims[1] = lines[1 - first] + 33'(512 * ((pointer + 1) % 4));
      pointer = (pointer + 2) % 4;
      job = jobs.size();
      for (int v = 0; v < 2; v++) add_job(victims[v], 1, victims[v], 0, 1'b0, 0);
      while (jobs[job + 1].first_time < 0 && cycle < start + 1000) tick(1);
      tick(4);

      // STATUS as fast as the control port allows
      samples = 0;
      do begin
        axi_read(12'h080, status);
        samples++;
        assert (status[12:8] >= {2'b00, status[18:16]})
          else fail($sformatf("victim entry: STATUS %h shows %0d victims with %0d uploads open, so the upload of %h closed before its victim left",
                              status, status[18:16], status[12:8], victims[0]));
      end while ((status[12:8] != 5'd0 || status[18:16] != 3'd0) && cycle < start + 3000);
      note($sformatf("victim entry round %0d: misses at L2 in cycles %0d and %0d, %0d STATUS reads", round, sent[0], sent[1], samples));
      wait_idle(2000, "victim entry");
    end
  endtask

  // A crowd of single-line uploads, each line cached in one cluster and the
  // clusters taken in turn, keeps the filter busy while L2 holds four misses
  // of every cluster. Their fills are then released cluster by cluster, four
  // back to back, and a partition takes no invalidation while fills own its
  // tag cycles, so uploads stay open longer than the filter takes to open
  // new ones. The release moves six cycles later each round. The table
  // opens the lowest free entry, so entry 15 in OPEN_UPLOADS shows that 16
  // uploads were open when it was taken. While OPEN_UPLOADS shows all 16
  // entries and nothing has opened since, up_ready must have stayed low.
  localparam logic [32:0] FULL_BASE  = 33'h0_0170_0000;
  localparam int          FULL_CROWD = 40;

  task automatic test_full_table(int rounds);
    int most;
    int filled;

    note("sixteen open uploads");
    l2_latency_min = 10;
    l2_latency_max = 14;
    most = 0;
    filled = 0;
    for (int round = 0; round < rounds; round++) begin
      logic [32:0] lines;
      logic [32:0] held [CLUSTERS][PORTS];
      longint      requests;
      longint      start;
      int          last_job;
      int          open_most;
      bit          top_entry;

      lines = FULL_BASE + 33'(4096 * round);
      for (int k = 0; k < FULL_CROWD; k++)
        sched[(k % CLUSTERS) * PORTS + (k / CLUSTERS) % PORTS].push_fetch(lines + 33'(k), 1'b0, 0);
      wait_idle(3000, "full table warm-up");

      // Four misses a cluster wait at L2, in partition sets that hold no crowd
      // line, so that their fills evict none.
      requests = l2_requests;
      l2_hold = 1'b1;
      for (int c = 0; c < CLUSTERS; c++)
        for (int p = 0; p < PORTS; p++) begin
          int j;
          j = PORTS * c + p;
          held[c][p] = lines + 33'(FULL_CROWD + j % (64 - FULL_CROWD)) + 33'(64 * (j / (64 - FULL_CROWD)));
          sched[c * PORTS + p].push_fetch(held[c][p], 1'b0, 0);
        end
      start = cycle;
      while (l2_requests < requests + PORTS_ALL && cycle < start + 2000) tick(1);
      if (l2_requests < requests + PORTS_ALL)
        fail($sformatf("full table: %0d of %0d misses reached L2", l2_requests - requests, PORTS_ALL));
      tick(10);

      // crowd, and the fills six cycles later each round
      for (int k = 0; k < FULL_CROWD; k++) add_job(lines + 33'(k), 1, lines + 33'(k), 0, 1'b0, 0);
      last_job = jobs.size() - 1;
      open_most = 0;
      top_entry = 1'b0;
      fork
        begin
          tick(6 * round);
          foreach (l2_pending[i])
            if (l2_pending[i].tag[2:0] < 3'd4 && l2_pending[i].line == held[l2_pending[i].tag[5:3]][l2_pending[i].tag[1:0]])
              l2_pending[i].due = cycle - 1000 + 8 * longint'(l2_pending[i].tag[5:3]) + longint'(l2_pending[i].tag[1:0]);
          l2_hold = 1'b0;
        end
        // OPEN_UPLOADS as fast as the control port allows
        begin
          logic [31:0] open_bits;
          longint      ready_before;
          longint      open_before;
          start = cycle;
          while ((jobs[last_job].first_time < 0 || cycle < jobs[last_job].first_time + 40) && cycle < start + 2000) begin
            ready_before = up_ready_last;
            open_before = up_open_last;
            axi_read(12'h084, open_bits);
            if ($countones(open_bits) > open_most) open_most = $countones(open_bits);
            if (open_bits[15]) top_entry = 1'b1;
            if (open_bits[15:0] == 16'hFFFF && up_open_last == open_before)
              assert (ready_before <= open_before)
                else fail($sformatf("full table: OPEN_UPLOADS %h with no upload opened since cycle %0d, but up_ready high in cycle %0d",
                                    open_bits, open_before, ready_before));
          end
        end
      join
      wait_idle(3000, "full table");
      check_open_uploads("full table drained", 0, 16'h0000);
      note($sformatf("full table round %0d: fills released %0d cycles after the crowd, at most %0d entries open, entry 15 %0s",
                     round, 6 * round, open_most, top_entry ? "taken" : "never taken"));
      if (open_most > most) most = open_most;
      if (top_entry) filled++;

      // refetch of the uploaded lines
      for (int k = 0; k < FULL_CROWD; k++) gone_since[{3'(k % CLUSTERS), lines + 33'(k)}] = cycle;
      for (int k = 0; k < FULL_CROWD; k++)
        sched[(k % CLUSTERS) * PORTS + (k / CLUSTERS + 1) % PORTS].push_fetch(lines + 33'(k), 1'b1, 0);
      wait_idle(3000, "full table refetch");
    end
    if (filled == 0)
      fail($sformatf("full table: entry 15 never taken in %0d rounds (at most %0d entries open), so the table never held 16 uploads",
                     rounds, most));
  endtask

  // ==========================================================================
  // Test: cases C1 to C5
  // ==========================================================================
  task automatic test_cases();
    logic [32:0] base;
    logic [32:0] lines_a [CLUSTERS];
    longint      issued [CLUSTERS];
    int          count [CLUSTERS];
    longint      start_time;

    start_bench(1'b1);
    test_plru_victims(64);

    // C1: eight clusters miss in one filter set with a slow L2
    note("C1 misses to one filter set from every cluster");
    base = 33'h0_0060_0000 + 33'd77;
    l2_latency_min = 250;
    l2_latency_max = 350;
    status_watch = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CLUSTERS; c++)
        for (int p = 0; p < 2; p++)
          sched[c * PORTS + p].push_fetch(base + 33'(512 * ((c + round + 3 * p) % CLUSTERS)), p[0], 0);
      wait_idle(5000, "C1");
    end
    status_watch = 1'b0;
    tick(40);
    note($sformatf("C1 saw at most %0d victims in STATUS", status_victims_max));
    test_filter_victims(33'h0_00F0_0000, 6);
    test_mixed_invalidations(33'h0_00F8_8032);

    // C3: one port alone, a miss followed at once by more requests
    note("C3 one port, back-to-back requests after a miss");
    l2_latency_min = 20;
    l2_latency_max = 60;
    base = 33'h0_0070_0000;
    warm(8'hFF, base, 16);
    wait_idle(2000, "C3 warm-up");
    tick(20);
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [32:0] miss_line;
      int          q;
      q = c * PORTS + c % PORTS;
      miss_line = fresh_line();
      sched[q].push_fetch(miss_line, 1'b0, 0);
      sched[q].push_fetch(base + 33'(c), 1'b1, 0);
      sched[q].push_fetch(miss_line, 1'b1, 0);
      sched[q].push_fetch(fresh_line(), 1'b0, 0);
      sched[q].push_fetch(base + 33'(c + 1), 1'b0, 0);
    end
    wait_idle(2000, "C3");

    // C4: fills arrive while three ports hit
    note("C4 fills while ports hit");
    base = 33'h0_0080_0000;
    warm(8'hFF, base, 32);
    wait_idle(2000, "C4 warm-up");
    tick(20);
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int p = 0; p < 3; p++) begin
        sched[c * PORTS + p].mode = GEN_RANDOM;
        sched[c * PORTS + p].base = base;
        sched[c * PORTS + p].lines = 32;
      end
      sched[c * PORTS + 3].mode = GEN_STRIDE;
      sched[c * PORTS + 3].base = base + 33'd32 + 33'(c * 65536);
      sched[c * PORTS + 3].chunk = 32;
      sched[c * PORTS + 3].stride = 64;
      sched[c * PORTS + 3].position = 0;
    end
    l2_latency_min = 4;
    l2_latency_max = 20;
    drain_check = 1'b1;
    tick(1500);
    drain_check = 1'b0;
    stop_generators();
    wait_idle(2000, "C4");

    // C2: invalidation around the end of a fill
    note("C2 invalidation between the fill and its tag write");
    for (int round = 0; round < 3; round++) begin
      longint targets [CLUSTERS];
      foreach (lines_a[c]) begin
        lines_a[c] = fresh_line();
        l2_next_latency[{3'(c), 3'd1}] = 40;
        count[c] = l2_issue_count[{3'(c), 3'd1}];
        sched[c * PORTS + 1].push_fetch(lines_a[c], 1'b1, 0);
        issued[c] = -1;
      end
      start_time = cycle;
      while (cycle < start_time + 400) begin
        bit pending;
        pending = 1'b0;
        foreach (issued[c]) begin
          if (issued[c] < 0 && l2_issue_count[{3'(c), 3'd1}] != count[c]) issued[c] = l2_issue_time[{3'(c), 3'd1}];
          if (issued[c] < 0) pending = 1'b1;
        end
        if (!pending) break;
        tick(1);
      end
      foreach (targets[c]) targets[c] = issued[c] + 40 - 14 + 8 * round + c;
      // single-line uploads in time order
      for (int n = 0; n < CLUSTERS; n++) begin
        int pick;
        pick = -1;
        foreach (targets[c])
          if (targets[c] >= 0 && (pick < 0 || targets[c] < targets[pick])) pick = c;
        add_job(lines_a[pick], 1, lines_a[pick], 1, 1'b0, targets[pick]);
        targets[pick] = -1;
      end
      wait_idle(3000, "C2 uploads");
      foreach (lines_a[c]) begin
        sched[c * PORTS + 1].push_fetch(lines_a[c], 1'b1, 0);
        sched[c * PORTS + 2].push_fetch(lines_a[c], 1'b0, 0);
      end
      wait_idle(2000, "C2 refetch");
    end

    // invalidations of the lines a fill may evict, around that fill
    note("C2 invalidation of a fill's victim");
    for (int round = 0; round < 32; round++) begin
      logic [32:0] victims_base [CLUSTERS];
      logic [32:0] lines_y [CLUSTERS];
      longint      targets [CLUSTERS];
      foreach (victims_base[c]) begin
        victims_base[c] = 33'h0_00D0_0000 + 33'(c * 4096) + 33'((round * 8 + c) % 64) + 33'(65536 * (round / 8));
        lines_y[c] = victims_base[c] + 33'd256;
        for (int k = 0; k < 4; k++) sched[c * PORTS + k].push_fetch(victims_base[c] + 33'(64 * k), 1'b0, 0);
      end
      wait_idle(2000, "C2 victims warm-up");
      tick(20);
      foreach (lines_y[c]) begin
        l2_next_latency[{3'(c), 3'd0}] = 40;
        count[c] = l2_issue_count[{3'(c), 3'd0}];
        sched[c * PORTS].push_fetch(lines_y[c], 1'b0, 0);
        issued[c] = -1;
      end
      start_time = cycle;
      while (cycle < start_time + 400) begin
        bit pending;
        pending = 1'b0;
        foreach (issued[c]) begin
          if (issued[c] < 0 && l2_issue_count[{3'(c), 3'd0}] != count[c]) issued[c] = l2_issue_time[{3'(c), 3'd0}];
          if (issued[c] < 0) pending = 1'b1;
        end
        if (!pending) break;
        tick(1);
      end
      foreach (targets[c]) targets[c] = issued[c] + 4 + (round * 5 + c * 3) % 44 + int'(rng.below(4));
      for (int n = 0; n < CLUSTERS; n++) begin
        int pick;
        pick = -1;
        foreach (targets[c])
          if (targets[c] >= 0 && (pick < 0 || targets[c] < targets[pick])) pick = c;
        for (int k = 0; k < 4; k++)
          add_job(victims_base[pick] + 33'(64 * k), 1, victims_base[pick] + 33'(64 * k), 1, 1'b0, targets[pick]);
        targets[pick] = -1;
      end
      wait_idle(3000, "C2 victim uploads");
      tick(20);
      foreach (lines_y[c]) begin
        sched[c * PORTS + 1].push_fetch(lines_y[c], 1'b1, 0);
        sched[c * PORTS + 2].push_fetch(victims_base[c] + 33'(64 * (round % 4)), 1'b0, 0);
      end
      wait_idle(2000, "C2 victim refetch");
    end

    // model counterexamples, from a clean filter
    note("core reset before the model counterexamples");
    core_reset(16);
    wait_core_ready(2000);
    test_upload_behind_victim(16, 1'b0);
    test_upload_behind_victim(6, 1'b1);
    test_double_upload(16);
    test_victim_reservation(6);
    test_fill_beats(3);
    test_victim_uploads(12);

    // C5: a core reset alone keeps the class table, so does a control reset alone
    note("C5 class table through a core reset alone");
    base = 33'h0_0090_0000;
    warm(8'hFF, base, 8);
    wait_idle(2000, "C5 warm-up");
    core_reset(16);
    wait_core_ready(2000);
    check_classes("after core reset");
    warm(8'hFF, base, 8);
    wait_idle(2000, "C5 refetch");
    ctl_reset(16);
    tick(4);
    check_classes("after control reset");
    warm(8'hFF, base + 33'd8, 8);
    wait_idle(2000, "C5 after control reset");
    check_status_idle("cases end");
  endtask

  // ==========================================================================
  // Test: resets in traffic, at minimum length, first access after each
  // ==========================================================================
  task automatic traffic(int unsigned level);
    for (int q = 0; q < PORTS_ALL; q++) begin
      sched[q].mode = (q % 3 == 0) ? GEN_RANDOM : GEN_LOOP;
      sched[q].base = 33'h0_00A0_0000 + 33'(32 * (q % 5));
      sched[q].lines = 96;
      sched[q].position = q;
      sched[q].ready_pct = (q % 2 == 0) ? 100 : 70;
      sched[q].flush_per_mille = level;
    end
  endtask

  // Port q's line with a tag field of all ones (top) or all zeros, in set
  // 8 * cluster + 2 * port for the top one and in the next set for the other
  function automatic logic [32:0] end_line(int q, bit top);
    int set;
    set = 8 * (q / PORTS) + 2 * (q % PORTS);
    return top ? 33'h1_FFFF_FFC0 + 33'(set) : 33'h0_0000_0000 + 33'(set + 1);
  endfunction

  task automatic test_resets();
    logic [31:0] value;
    longint      start_time;

    start_bench(1'b1);
    l2_latency_min = 20;
    l2_latency_max = 120;
    l2_ready_pct = 90;

    // core reset alone in traffic, misses outstanding, upload half sent
    note("core reset alone with misses outstanding and an upload half sent");
    traffic(4);
    tick(600);
    upload(33'h0_00A0_0010, 200);
    while (jobs[jobs.size() - 1].sent < 40) tick(1);
    l2_late_after_reset = 320;
    core_reset(16);
    l2_late_after_reset = 0;
    tick(SWEEP_CYCLES + 100);
    tick(800);
    stop_generators();
    wait_idle(6000, "core reset alone");
    note($sformatf("%0d stale responses dropped so far", l2_dropped));
    assert (l2_dropped > 0) else fail("no response was outstanding across the core reset");
    check_classes("after core reset in traffic");

    // control reset alone in traffic with AXI transfers in flight
    note("control reset alone in traffic");
    traffic(2);
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          bit lost;
          axi_access(i[0], i[0] ? 12'(4 * i) : 12'h080, class_word(i), 4'hF, value, lost);
        end
      end
      begin
        tick(30);
        ctl_reset(16);
      end
    join
    check_classes("after control reset in traffic");
    tick(300);
    stop_generators();
    wait_idle(4000, "control reset alone");

    // first access in the first cycle after each reset
    note("accesses in the first cycle after each reset");
    foreach (sched[q]) sched[q].push_fetch(33'h0_00A0_0100 + 33'(q), 1'b0, 0);
    add_job(33'h0_00A0_0300, 0, 33'h0_00A0_0300, 4, 1'b0, 0);
    upload(33'h0_00A0_0200, 4);
    core_reset(16);
    start_time = cycle;
    wait_idle(3000, "first access after core reset");
    note($sformatf("first traffic after the core reset finished %0d cycles after it", cycle - start_time));
    fork
      ctl_reset(16);
      begin
        while (rst_ctl_n) tick(1);
        axi_write(12'h004, class_word(1));
      end
    join
    check_classes("after first access past control reset");

    // power-on reset from a random state at its minimum length
    note("power-on reset in traffic");
    traffic(3);
    upload(33'h0_00A0_0000, 60);
    tick(int'(rng.between(300, 700)));
    power_on_reset(16);
    wait_core_ready(2000);
    check_classes("after power-on reset");
    tick(500);
    stop_generators();
    wait_idle(4000, "after power-on reset");
    load_classes();

    // core reset alone at a random point, minimum length, twice more
    for (int n = 0; n < 2; n++) begin
      traffic(3);
      tick(int'(rng.between(200, 500)));
      core_reset(16 + n * int'(rng.below(20)));
      tick(SWEEP_CYCLES + 300);
      stop_generators();
      wait_idle(4000, "core reset at random point");
    end
    check_classes("after the last core reset");

    // The sweep leaves every tag entry invalid: after a core reset, lines
    // whose tag field is all zeros or all ones must each miss once in every
    // cluster. Each port takes one line of each end of the address space, in
    // sets that no other port of its cluster uses.
    note("lines at both ends of the address space after a core reset");
    core_reset(16);
    wait_core_ready(2000);
    start_time = cycle;
    foreach (sched[q]) begin
      sched[q].push_fetch(end_line(q, 1'b1), q[0], 0);
      sched[q].push_fetch(end_line(q, 1'b0), ~q[0], 0);
    end
    wait_idle(3000, "lines at both ends of the address space");
    foreach (sched[q])
      for (int top = 0; top < 2; top++) begin
        logic [32:0] line;
        logic [35:0] key;
        line = end_line(q, top[0]);
        key = {3'(q / PORTS), line};
        assert (last_miss.exists(key) && last_miss[key] >= start_time)
          else fail($sformatf("cluster %0d line %h after a core reset returned ops with no miss sent for it",
                              q / PORTS, line));
      end
    check_status_idle("resets end");
  endtask

  // ==========================================================================
  // Test: class-table write against a reset at every cycle of its transfer
  // ==========================================================================
  task automatic test_crossing();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] result;
    bit          lost;
    int          index;
    longint      duration;

    start_bench(1'b1);

    // duration of one write, B response included
    index = 5;
    duration = cycle;
    axi_write(12'(4 * index), rng.next()[31:0]);
    duration = cycle - duration;
    note($sformatf("one class-table write takes %0d cycles from the sequencer", duration));

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        index = (kind * 14 + offset) % 32;
        old_value = class_word(index);
        new_value = rng.next()[31:0];
        @(negedge clk);
        while (!clk_ctl) @(negedge clk);
        fork
          axi_access(1'b1, 12'(4 * index), new_value, 4'hF, result, lost);
          begin
            tick(offset);
            case (kind)
              0: core_reset(16);
              1: ctl_reset(16);
              default: power_on_reset(16);
            endcase
          end
        join
        if (kind != 1) wait_core_ready(2000);
        tick(2);
        axi_read(12'(4 * index), value);
        case (kind)
          0: begin
            assert (!lost) else fail($sformatf("offset %0d: write lost across a core reset alone", offset));
            assert (value == new_value)
              else fail($sformatf("offset %0d: core reset alone, CLASS[%0d] reads %h, expected %h (old %h)",
                                  offset, index, value, new_value, old_value));
          end
          1: begin
            assert (value == new_value || value == old_value)
              else fail($sformatf("offset %0d: control reset, CLASS[%0d] reads %h, expected %h or %h",
                                  offset, index, value, old_value, new_value));
            if (!lost) assert (value == new_value)
              else fail($sformatf("offset %0d: write answered but CLASS[%0d] reads %h", offset, index, value));
          end
          default: begin
            assert (value == new_value || value == 32'h0)
              else fail($sformatf("offset %0d: power-on reset, CLASS[%0d] reads %h, expected 0 or %h",
                                  offset, index, value, new_value));
          end
        endcase
        for (int j = 0; j < 4; j++) image.classes[4 * index + j] = value[8*j +: 8];
        image.commit_classes();
        check_classes($sformatf("reset kind %0d offset %0d", kind, offset));
      end
    end

    // traffic afterwards sees the table as read back
    warm(8'hFF, 33'h0_00B0_0000, 16);
    wait_idle(3000, "crossing traffic");
    check_status_idle("crossing end");
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================
  task automatic test_random();
    int unsigned steady;
    longint      stop_time;

    start_bench(1'b1);
    steady = seed % 2;
    l2_latency_min = rng.between(2, 20);
    l2_latency_max = l2_latency_min + rng.between(0, 200);
    l2_ready_pct = (steady == 0) ? 100 : rng.between(40, 100);
    up_valid_pct = rng.between(30, 100);
    axi_ready_pct = rng.between(50, 100);
    note($sformatf("L2 latency %0d..%0d, req_ready %0d%%, op_ready %0s", l2_latency_min, l2_latency_max,
                   l2_ready_pct, steady == 0 ? "high" : "random"));
    for (int q = 0; q < PORTS_ALL; q++) begin
      sched[q].mode = rng.percent(50) ? GEN_LOOP : GEN_RANDOM;
      sched[q].base = 33'h0_00C0_0000 + 33'(64 * rng.below(8)) + 33'(512 * rng.below(6));
      sched[q].lines = rng.between(16, 128);
      sched[q].position = rng.below(64);
      sched[q].ready_pct = (steady == 0) ? 100 : rng.between(20, 100);
      sched[q].valid_pct = rng.between(50, 100);
      sched[q].withdraw_pct = rng.below(10);
      sched[q].flush_per_mille = rng.below(15);
    end
    stop_time = cycle + 12000;
    status_watch = seed % 3 == 0;
    rr_check = 1'b1;
    while (cycle < stop_time) begin
      int unsigned event_kind;
      event_kind = rng.below(10);
      if (event_kind < 3) begin
        logic [32:0] first;
        first = 33'h0_00C0_0000 + 33'(rng.below(3072));
        add_job(first, rng.between(1, 40), first - 33'(rng.below(8)), rng.between(1, 60), rng.percent(30), 0);
      end else if (event_kind < 5) begin
        int q;
        q = int'(rng.below(PORTS_ALL));
        sched[q].base = 33'h0_00C0_0000 + 33'(64 * rng.below(9)) + 33'(512 * rng.below(6));
        sched[q].lines = rng.between(1, 128);
      end else if (event_kind < 7) begin
        logic [31:0] value;
        int          index;
        index = int'(rng.below(48));
        axi_read(12'(4 * index) | 12'(rng.below(4)), value);
        if (index < 32)
          assert (value == class_word(index)) else fail($sformatf("CLASS[%0d] reads %h, expected %h", index, value, class_word(index)));
        else if (index >= 34)
          assert (value == 32'h0) else fail($sformatf("unmapped word %0d reads %h", index, value));
      end else begin
        begin
          int index;
          index = int'(rng.below(32));
          axi_write(12'(4 * index), class_word(index));
        end
      end
      tick(int'(rng.between(50, 400)));
    end
    stop_generators();
    status_watch = 1'b0;
    rr_check = 1'b0;
    tick(40);
    wait_idle(12000, "random end");
    note($sformatf("%0d hit requests timed, at most %0d open uploads and %0d victims seen", hit_requests,
                   status_open_max, status_victims_max));
    check_classes("random end");
    check_status_idle("random end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    for (int q = 0; q < PORTS_ALL; q++) begin
      sched[q] = new();
      boards[q] = new(q / PORTS, q % PORTS);
      op_stall[q] = 1'b0;
      pair0_time[q] = 0;
      last_fetch[q] = -10;
      valid_seen[q] = 1'b0;
      valid_history[q] = 2'b00;
      queue_history[q][0] = 0;
      queue_history[q][1] = 0;
      last_hit[q] = 1'b1;
      last_shown[q] = -1;
    end
    foreach (l2_next_latency[i]) begin
      l2_next_latency[i] = -1;
      l2_next_due[i] = -1;
      l2_beat0_time[i] = -1;
      l2_busy_tag[i] = 1'b0;
      l2_issue_count[i] = 0;
      l2_issue_time[i] = 0;
    end
    foreach (ops_done[c]) ops_done[c] = 0;
    foreach (sweep_reported[c]) sweep_reported[c] = 1'b0;
    foreach (rr_last[c]) rr_last[c] = -1;
    for (int c = 0; c < CLUSTERS; c++) begin
      fetch_valid[c] = '0;
      fetch_flush[c] = '0;
      fetch_addr[c] = '0;
      op_ready[c] = '0;
    end
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_beat = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    up_valid = 1'b0;
    up_addr = '0;
    up_first = 1'b0;
    up_count = '0;
    up_launch_valid = 1'b0;
    up_launch_addr = '0;
    up_launch_count = '0;
    ctl_awvalid = 1'b0;
    ctl_awaddr = '0;
    ctl_wvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_bready = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_araddr = '0;
    ctl_rready = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(longint'(seed));
    drive_rng = new(longint'(seed) + 1000);
    axi_rng = new(longint'(seed) + 2000);
    image = new(longint'(seed));
    residency = new();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin cycle_limit = 60000;  test_workload(); end
      "review":   begin cycle_limit = 60000;  test_review();   end
      "cases":    begin cycle_limit = 110000; test_cases();    end
      "resets":   begin cycle_limit = 60000;  test_resets();   end
      "crossing": begin cycle_limit = 60000;  test_crossing(); end
      "random":   begin cycle_limit = 60000;  test_random();   end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1'b1;
    note($sformatf("%0d L2 requests, %0d fills, %0d stale responses, %0d upload lines, %0d launches, %0d core resets",
                   l2_requests, l2_fills, l2_dropped, up_lines, launches, core_resets));
    note($sformatf("%0d fetches taken during a filter sweep, %0d fetches of lines known to be gone", sweep_fetches, must_misses));
    note($sformatf("%0d launches met no open upload and were taken within %0d cycles; %0d overlapped one, %0d saw an upload open, %0d met a core reset",
                   free_launches, free_launch_max, overlapping_launches, opened_launches, reset_launches));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
