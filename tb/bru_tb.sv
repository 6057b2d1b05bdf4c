// ============================================================================
// bru_tb.sv  Self-checking top-level testbench
// ============================================================================

module bru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bru_ref_model::*;
  import bru_stimulus::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_BANK_STATUS   = 12'h00C;
  localparam logic [11:0] REG_EXPECTED_LO   = 12'h010;
  localparam logic [11:0] REG_EXPECTED_HI   = 12'h014;
  localparam logic [11:0] REG_RECOVERY_LO   = 12'h018;
  localparam logic [11:0] REG_RECOVERY_HI   = 12'h01C;
  localparam logic [11:0] REG_SNAPSHOT_LO   = 12'h020;
  localparam logic [11:0] REG_SNAPSHOT_HI   = 12'h024;
  localparam logic [11:0] REG_EPISODE       = 12'h028;
  localparam logic [11:0] REG_COUNTERS      = 12'h040;
  localparam logic [11:0] REG_BANK_COUNTERS = 12'h100;

  localparam logic [31:0] ID_VALUE          = 32'h4252_5501;
  localparam logic [31:0] CONTROL_JOIN      = 32'h0000_0001;
  localparam logic [31:0] CONTROL_CLEAR     = 32'h0000_0002;

  // Event ready patterns
  localparam int READY_ALWAYS  = 0;
  localparam int READY_LIGHT   = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HOLD    = 3;
  localparam int READY_TOGGLE  = 4;
  localparam int READY_PULSE   = 5;

  // Reset settling times
  localparam int CORE_RESET_SETTLE = 5;
  localparam int AXI_RESET_SETTLE  = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic         msg_valid     = 1'b0;
  logic         msg_ready;
  logic [287:0] msg_data      = '0;

  logic         snap_valid    = 1'b0;
  logic         snap_ready;
  logic [191:0] snap_data     = '0;

  logic         evt_valid;
  logic         evt_ready     = 1'b0;
  logic [159:0] evt_data;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_phase;

  logic         scan_en       = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

  bru dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_data      (msg_data),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_data     (snap_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        run_name       = "workload";
  string        test_name      = "workload";
  string        test_list[$];
  int           seed           = 1;
  real          period_ns      = 1.176;
  longint       watchdog_limit = 400000;
  int           errors         = 0;

  bru_model     model;
  random_source rng;
  random_source ready_rng;
  feed_book     feed;

  longint       edge_count     = 0;
  logic         started        = 1'b0;
  logic         phase_checks   = 1'b0;
  logic         last_phase     = 1'b0;
  logic         last_bvalid    = 1'b0;
  logic         last_rvalid    = 1'b0;
  int           core_reset_age = 0;
  int           core_release_age = 0;
  int           axi_reset_age  = 0;
  logic         cleared_pending = 1'b0;

  // Stream queues and their drivers
  message_t     msg_queue[$];
  record_t      snap_queue[$];
  logic         msg_hold       = 1'b0;
  logic         snap_hold      = 1'b0;
  int           ready_mode     = READY_ALWAYS;
  int           ready_run      = 0;
  logic         stray_on       = 1'b0;
  logic         stray_orders   = 1'b0;
  logic         hold_records   = 1'b0;
  record_t      held_records[$];

  // Counts and logs
  longint       msg_handshakes  = 0;
  longint       snap_handshakes = 0;
  longint       evt_handshakes  = 0;
  longint       ops_accepted    = 0;
  logic         measure         = 1'b0;
  longint       measure_cycles  = 0;
  longint       measure_ops     = 0;
  logic         stall_watch     = 1'b0;
  int           ready_low_run   = 0;

  typedef struct {
    longint   edge_index;
    message_t message;
  } message_log_t;

  typedef struct {
    longint  edge_index;
    record_t rec;
  } record_log_t;

  typedef struct {
    longint edge_index;
    event_t ev;
  } event_log_t;

  logic         logging = 1'b0;
  message_log_t msg_log[$];
  record_log_t  snap_log[$];
  event_log_t   evt_log[$];

  // Handshake edges, and edges chosen for the next ones
  longint       msg_last_edge    = -1;
  longint       msg_in_axi_reset = 0;
  longint       evt_last_edge    = -1;
  longint       msg_from         = 0;
  longint       evt_pulse_at     = -1;

  // Event stream protocol
  logic         evt_stalled     = 1'b0;
  logic [159:0] evt_stalled_data = '0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s: %s (seed %0d, cycle %0d)", test_name, text, seed, edge_count);
  endfunction

  function automatic void note(string text);
    $display("note %s: %s (cycle %0d)", test_name, text, edge_count);
  endfunction

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count > watchdog_limit) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles (seed %0d): %0d messages and %0d records accepted, %0d and %0d queued, %0d events seen, %0d expected events outstanding",
               test_name, edge_count, seed, msg_handshakes, snap_handshakes, msg_queue.size(), snap_queue.size(),
               evt_handshakes, model.outstanding);
      $finish;
    end
  end

  // ==========================================================================
  // Message, snapshot and event streams
  // ==========================================================================

  always @(posedge clk) begin : streams
    message_t m;
    record_t  rec;
    event_t   ev;
    string    problem;
    logic     msg_taken;
    logic     snap_taken;
    logic     evt_taken;
    int       ops;

    msg_taken  = msg_valid && msg_ready;
    snap_taken = snap_valid && snap_ready;
    evt_taken  = evt_valid && evt_ready;
    ops        = 0;

    // Reset ages
    if (!rst_n)
      core_reset_age = core_reset_age + 1;
    else
      core_reset_age = 0;
    if (!rst_n)
      core_release_age = 0;
    else if (core_release_age < 1000)
      core_release_age = core_release_age + 1;
    if (!s_axi_aresetn)
      axi_reset_age = axi_reset_age + 1;
    else
      axi_reset_age = 0;

    // Core reset takes effect
    if (core_reset_age == CORE_RESET_SETTLE) begin
      model.core_reset();
      model.forget_outstanding();
      model.reset_cleared();
      evt_stalled     = 0;
      cleared_pending = 1;
      if (!started)
        started = 1;
    end

    // Inputs stay closed until the CLEARED event of the reset is on the port
    if (started && core_reset_age == 0 && evt_valid && evt_data[7:0] == {STATUS_CLEARED, EVT_SNAPSHOT})
      cleared_pending = 0;
    if (cleared_pending && (msg_taken || snap_taken))
      fail("input transfer before the CLEARED event of the core reset");

    // Ports in reset
    if (started && core_reset_age > CORE_RESET_SETTLE) begin
      if (msg_ready)
        fail("msg_ready high in core reset");
      if (snap_ready)
        fail("snap_ready high in core reset");
      if (evt_valid)
        fail("evt_valid high in core reset");
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high in core reset");
    end
    if (started && rst_n && core_release_age < 250 && (msg_ready || snap_ready))
      fail("msg_ready or snap_ready high during the 256-cycle sweep after core reset");
    if (started && axi_reset_age > AXI_RESET_SETTLE) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high in AXI reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI response valid in AXI reset");
    end

    // Message handshake
    if (started && msg_taken) begin
      m = message_fields(msg_data);
      model.message(m);
      ops = (m.kind == MSG_REPLACE) ? 2 : 1;
      msg_handshakes++;
      msg_last_edge = edge_count;
      if (axi_reset_age > AXI_RESET_SETTLE)
        msg_in_axi_reset++;
      ops_accepted += ops;
      if (logging)
        msg_log.push_back('{edge_count, m});
      if (msg_queue.size() != 0)
        void'(msg_queue.pop_front());
      if (stall_watch && ready_low_run > 150)
        fail($sformatf("message accepted after %0d cycles without evt_ready", ready_low_run));
    end

    // Snapshot handshake
    if (started && snap_taken) begin
      rec = record_fields(snap_data);
      if (hold_records)
        held_records.push_back(rec);
      else
        model.record(rec);
      snap_handshakes++;
      ops += 1;
      if (logging)
        snap_log.push_back('{edge_count, rec});
      if (snap_queue.size() != 0)
        void'(snap_queue.pop_front());
      if (stall_watch && ready_low_run > 150)
        fail($sformatf("snapshot record accepted after %0d cycles without evt_ready", ready_low_run));
    end

    // Throughput while both inputs are offered
    if (measure && msg_valid && snap_valid) begin
      measure_cycles++;
      measure_ops += ops;
    end

    // Event stream
    if (started && core_reset_age == 0) begin
      if (evt_stalled && (!evt_valid || evt_data != evt_stalled_data))
        fail("event withdrawn or changed while evt_ready was low");
      if (evt_taken) begin
        ev = event_fields(evt_data);
        if (evt_data[159:144] != 16'd0)
          fail($sformatf("event reserved bits %h", evt_data[159:144]));
        problem = model.match(ev);
        if (problem != "")
          fail(problem);
        evt_handshakes++;
        evt_last_edge = edge_count;
        model.count[COUNT_EVENTS]++;
        if (logging)
          evt_log.push_back('{edge_count, ev});
      end
      evt_stalled      = evt_valid && !evt_ready;
      evt_stalled_data = evt_data;
    end else if (started && core_reset_age < CORE_RESET_SETTLE && evt_taken) begin
      ev = event_fields(evt_data);
      problem = model.match(ev);
      if (problem != "")
        fail(problem);
      evt_handshakes++;
      model.count[COUNT_EVENTS]++;
    end

    // Cycles without evt_ready
    if (evt_ready)
      ready_low_run = 0;
    else
      ready_low_run = ready_low_run + 1;

    // Message driver
    if (!rst_n)
      msg_valid <= 1'b0;
    else if (msg_valid && !msg_taken)
      msg_valid <= 1'b1;
    else if (!msg_hold && msg_queue.size() != 0 && edge_count + 1 >= msg_from) begin
      msg_valid <= 1'b1;
      msg_data  <= message_bits(msg_queue[0]);
    end else
      msg_valid <= 1'b0;

    // Snapshot driver
    if (!rst_n)
      snap_valid <= 1'b0;
    else if (snap_valid && !snap_taken)
      snap_valid <= 1'b1;
    else if (!snap_hold && snap_queue.size() != 0) begin
      snap_valid <= 1'b1;
      snap_data  <= record_bits(snap_queue[0]);
    end else
      snap_valid <= 1'b0;

    // Event ready
    case (ready_mode)
      READY_LIGHT:
        evt_ready <= !ready_rng.chance(2);
      READY_HOLD:
        evt_ready <= 1'b0;
      READY_TOGGLE:
        evt_ready <= !evt_ready;
      READY_PULSE:
        evt_ready <= edge_count + 1 == evt_pulse_at;
      READY_STRETCH: begin
        if (ready_run > 0)
          ready_run = ready_run - 1;
        else if (evt_ready) begin
          evt_ready <= 1'b0;
          ready_run = ready_rng.range(150, 300);
        end else begin
          evt_ready <= 1'b1;
          ready_run = ready_rng.range(30, 90);
        end
      end
      default:
        evt_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // axi_phase cadence
  // ==========================================================================

  // bvalid and rvalid fall with s_axi_aresetn at any time, since the port
  // itself holds them low
  always @(posedge clk) begin : cadence
    if (phase_checks) begin
      if (axi_phase == last_phase)
        fail("axi_phase did not alternate");
      if (s_axi_bvalid != last_bvalid && !last_phase && s_axi_aresetn)
        fail("bvalid changed at a core edge that is not an axi_clk edge");
      if (s_axi_rvalid != last_rvalid && !last_phase && s_axi_aresetn)
        fail("rvalid changed at a core edge that is not an axi_clk edge");
    end
    last_phase  = axi_phase;
    last_bvalid = s_axi_bvalid;
    last_rvalid = s_axi_rvalid;
  end

  // ==========================================================================
  // AXI4-Lite responses in the AXI reset
  // ==========================================================================

  always @(posedge clk) begin : response_watch
    if (!s_axi_aresetn)
      assert final (!s_axi_bvalid && !s_axi_rvalid)
      else fail($sformatf("bvalid %0d and rvalid %0d with s_axi_aresetn low", s_axi_bvalid, s_axi_rvalid));
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Requests are driven at the core edge that opens an axi_phase cycle and
  // judged at the next one, which is the axi_clk edge.

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          aw_delay;
    int          w_delay;
  } axi_request_t;

  axi_request_t axi_queue[$];
  axi_request_t axi_current;
  logic         axi_busy       = 1'b0;
  logic         axi_aw_done    = 1'b0;
  logic         axi_w_done     = 1'b0;
  logic         axi_ar_done    = 1'b0;
  logic         axi_r_seen     = 1'b0;
  logic [31:0]  axi_r_held     = '0;
  int           axi_age        = 0;
  int           axi_ar_age     = 0;
  int           axi_completed  = 0;
  int           axi_issued     = 0;
  logic [31:0]  axi_result[int];
  logic         axi_lost[int];
  logic         axi_random_ready = 1'b0;
  logic         axi_on         = 1'b0;

  function automatic void axi_finish(logic [31:0] data, logic lost);
    axi_result[axi_completed] = data;
    axi_lost[axi_completed]   = lost;
    axi_completed++;
    axi_busy = 0;
  endfunction

  always @(posedge clk) begin : axi_master
    if (!s_axi_aresetn && !race_on) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      s_axi_arvalid <= 1'b0;
      if (axi_busy)
        axi_finish('0, 1);
      while (axi_queue.size() != 0) begin
        void'(axi_queue.pop_front());
        axi_finish('0, 1);
      end
    end else if (axi_on && axi_phase) begin

      // axi_clk edge: responses, then this edge's handshakes
      if (axi_busy) begin
        axi_age++;
        if (axi_ar_done)
          axi_ar_age++;
        if (s_axi_bvalid && s_axi_bready) begin
          if (!axi_current.write || !axi_aw_done || !axi_w_done)
            fail("B response before both AW and W were accepted");
          if (s_axi_bresp != 2'b00)
            fail($sformatf("bresp %0d", s_axi_bresp));
          axi_finish('0, 0);
        end else if (s_axi_rvalid) begin
          if (axi_current.write || !axi_ar_done)
            fail("R response without a read address");
          else if (!axi_r_seen && axi_ar_age != 1)
            fail($sformatf("R response %0d axi_clk cycles after AR, not on the next one", axi_ar_age));
          if (axi_r_seen && s_axi_rdata != axi_r_held)
            fail("rdata changed while rready was low");
          if (s_axi_rresp != 2'b00)
            fail($sformatf("rresp %0d", s_axi_rresp));
          axi_r_seen = 1;
          axi_r_held = s_axi_rdata;
          if (s_axi_rready)
            axi_finish(s_axi_rdata, 0);
        end
        if (axi_busy) begin
          if (s_axi_awvalid && s_axi_awready)
            axi_aw_done = 1;
          if (s_axi_wvalid && s_axi_wready)
            axi_w_done = 1;
          if (s_axi_arvalid && s_axi_arready) begin
            axi_ar_done = 1;
            axi_ar_age  = 0;
          end
          if (axi_age > 400) begin
            fail($sformatf("AXI access to %03h not completed in 400 axi_clk cycles", axi_current.address));
            axi_finish('0, 1);
          end
        end
      end else begin
        if (s_axi_bvalid && s_axi_bready)
          fail("B response without a write");
        if (s_axi_rvalid && s_axi_rready)
          fail("R response without a read");
      end

    end else if (axi_on) begin

      // Core edge inside the axi_clk cycle: drive
      if (!axi_busy && axi_queue.size() != 0) begin
        axi_current = axi_queue.pop_front();
        axi_busy    = 1;
        axi_aw_done = 0;
        axi_w_done  = 0;
        axi_ar_done = 0;
        axi_r_seen  = 0;
        axi_age     = 0;
      end
      if (axi_busy) begin
        s_axi_awvalid <= axi_current.write && !axi_aw_done && axi_age >= axi_current.aw_delay;
        s_axi_awaddr  <= axi_current.address;
        s_axi_wvalid  <= axi_current.write && !axi_w_done && axi_age >= axi_current.w_delay;
        s_axi_wdata   <= axi_current.data;
        s_axi_wstrb   <= axi_current.strobe;
        s_axi_arvalid <= !axi_current.write && !axi_ar_done;
        s_axi_araddr  <= axi_current.address;
      end else begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        s_axi_arvalid <= 1'b0;
      end
      s_axi_bready <= axi_random_ready ? ready_rng.chance(60) : 1'b1;
      s_axi_rready <= axi_random_ready ? ready_rng.chance(60) : 1'b1;
    end
  end

  // ==========================================================================
  // Scheduled AXI4-Lite accesses
  // ==========================================================================

  // The clear-on-read runs turn the master off and place each handshake at a
  // chosen core edge, named by its edge_count. Like a master on axi_clk, the
  // scheduler changes the ports only after an axi_clk edge. It does so half a
  // core cycle later, to stay clear of the edge, so AR is also offered in the
  // core cycle before the edge that takes it.

  logic         schedule_on     = 1'b0;
  longint       last_axi_edge   = 0;
  longint       axi_released    = -1;
  longint       arready_rise    = -1;
  logic         arready_before  = 1'b0;

  // Reads, each with the first edges at which its AR and its R may be taken
  int           reads_planned   = 0;
  int           read_ar_next    = 0;
  int           read_r_next     = 0;
  logic [11:0]  read_address[int];
  longint       read_ar_from[int];
  longint       read_r_from[int];
  longint       read_ar_edge[int];
  longint       read_r_edge[int];
  logic [31:0]  read_value[int];
  logic         read_lost[int];
  logic         r_shown         = 1'b0;
  logic [31:0]  r_shown_data    = '0;

  // Writes, with AW and W offered together
  int           writes_planned  = 0;
  int           write_next      = 0;
  logic [11:0]  write_address[int];
  logic [31:0]  write_data[int];
  longint       write_from[int];
  longint       write_edge[int];
  logic         write_aw_taken  = 1'b0;
  logic         write_w_taken   = 1'b0;
  logic         bvalid_before   = 1'b0;

  // Handshakes at each axi_clk edge
  always @(posedge clk) begin : schedule_monitor
    if (axi_phase) begin
      last_axi_edge = edge_count;
      if (s_axi_arready && !arready_before)
        arready_rise = edge_count;
      arready_before = s_axi_arready;
    end

    if (schedule_on && axi_phase) begin

      // A read in flight when the AXI4-Lite domain is reset never returns
      if (axi_reset_age > AXI_RESET_SETTLE)
        while (read_r_next < read_ar_next) begin
          read_lost[read_r_next] = 1'b1;
          read_r_next++;
          r_shown = 1'b0;
        end

      // While s_axi_aresetn is low, rvalid is held low at the port, and the
      // AXI4-Lite domain may still count a read as ended
      if (s_axi_arready && read_r_next < read_ar_next && s_axi_aresetn)
        fail("arready high while a read is outstanding");

      // R
      if (s_axi_rvalid) begin
        if (read_r_next >= read_ar_next)
          fail("R response without a read");
        else begin
          if (r_shown && s_axi_rdata !== r_shown_data)
            fail($sformatf("rdata changed from %08h to %08h while rready was low", r_shown_data, s_axi_rdata));
          r_shown      = 1'b1;
          r_shown_data = s_axi_rdata;
          if (s_axi_rready) begin
            read_value[read_r_next]  = s_axi_rdata;
            read_r_edge[read_r_next] = edge_count;
            read_r_next++;
            r_shown = 1'b0;
          end
        end
      end else if (read_r_next < read_ar_next && edge_count == read_ar_edge[read_r_next] + 2 &&
                   axi_reset_age == 0 && s_axi_aresetn)
        fail("R not presented in the axi_clk cycle after the AR handshake");

      // AR
      if (s_axi_arvalid && s_axi_arready) begin
        read_ar_edge[read_ar_next] = edge_count;
        read_ar_next++;
      end

      // AW, W and B
      if (s_axi_awvalid && s_axi_awready)
        write_aw_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        write_w_taken = 1'b1;
      if (s_axi_bvalid && !bvalid_before && write_next < writes_planned)
        write_edge[write_next] = edge_count - 2;
      if (s_axi_bvalid && s_axi_bready && write_next < writes_planned) begin
        write_next++;
        write_aw_taken = 1'b0;
        write_w_taken  = 1'b0;
      end
    end

    if (axi_phase)
      bvalid_before = s_axi_bvalid;
  end

  // Ports for the next axi_clk edge, which is edge_count + 1
  always @(negedge clk) begin : schedule_driver
    longint next_edge;
    if (schedule_on && !axi_phase) begin
      next_edge = edge_count + 1;
      s_axi_arvalid = s_axi_aresetn && read_ar_next < reads_planned && read_ar_from[read_ar_next] <= next_edge;
      if (read_ar_next < reads_planned)
        s_axi_araddr = read_address[read_ar_next];
      s_axi_rready = !(read_r_next < read_ar_next && read_r_from[read_r_next] > next_edge);
      s_axi_awvalid = s_axi_aresetn && write_next < writes_planned && !write_aw_taken &&
                      write_from[write_next] <= next_edge;
      s_axi_wvalid  = s_axi_aresetn && write_next < writes_planned && !write_w_taken &&
                      write_from[write_next] <= next_edge;
      if (write_next < writes_planned) begin
        s_axi_awaddr = write_address[write_next];
        s_axi_wdata  = write_data[write_next];
        s_axi_wstrb  = 4'hF;
      end
      s_axi_bready = 1'b1;
    end
  end

  function automatic int plan_read(logic [11:0] address, longint ar_from, longint r_from = 0);
    read_address[reads_planned] = address;
    read_ar_from[reads_planned] = ar_from;
    read_r_from[reads_planned]  = r_from;
    read_ar_edge[reads_planned] = -1;
    read_r_edge[reads_planned]  = -1;
    read_value[reads_planned]   = '0;
    read_lost[reads_planned]    = 1'b0;
    reads_planned++;
    return reads_planned - 1;
  endfunction

  function automatic int plan_write(logic [11:0] address, logic [31:0] data, longint from);
    write_address[writes_planned] = address;
    write_data[writes_planned]    = data;
    write_from[writes_planned]    = from;
    write_edge[writes_planned]    = -1;
    writes_planned++;
    return writes_planned - 1;
  endfunction

  task automatic wait_read(int ticket);
    while (read_r_next <= ticket)
      @(posedge clk);
  endtask

  task automatic wait_write(int ticket);
    while (write_next <= ticket)
      @(posedge clk);
  endtask

  // The first axi_clk edge at or after an edge
  function automatic longint axi_edge_from(longint earliest);
    longint found;
    found = last_axi_edge;
    while (found < earliest)
      found += 2;
    return found;
  endfunction

  // Ports to the scheduler or back to the master, once both are idle
  task automatic schedule_ports(logic on);
    while (axi_busy || axi_queue.size() != 0 || read_r_next < reads_planned || write_next < writes_planned)
      @(posedge clk);
    cycles(2);
    axi_on      = !on;
    schedule_on = on;
    cycles(2);
  endtask

  // ==========================================================================
  // Racing AXI4-Lite reader
  // ==========================================================================

  // The reset race runs hand AR and R to this reader. Like a master on
  // axi_clk, it changes its ports only at axi_clk edges, and these come at
  // every clk edge while the divider is forced. AR is offered with a counter
  // address whenever the reader may offer one, and the address moves on at
  // every axi_clk edge at which no AR is pending. A compliant reader keeps
  // arvalid low while s_axi_aresetn is low, the other one keeps it high.
  // A read clears its counter unless the divider's reset is asserted in the
  // read cycle, that is from the second clk edge after s_axi_aresetn falls.

  logic         race_on         = 1'b0;
  logic         race_stop       = 1'b0;
  logic         race_compliant  = 1'b1;
  int           race_counters[$];
  int           race_next       = 0;
  logic         race_pending    = 1'b0;
  int           race_counter    = 0;
  logic [31:0]  race_expect     = '0;
  longint       race_axi_edge   = -1;
  longint       race_reset_edge = -100;
  int           race_reads      = 0;
  int           race_tight      = 0;
  int           race_kept       = 0;
  int           race_dropped    = 0;
  logic [1:0]   divider_view    = 2'b00;

  always @(posedge clk) begin : race_reader
    logic divider_released;
    logic tight;

    // s_axi_aresetn as the divider's reset sees it, two clk edges later
    divider_released = divider_view[1];
    divider_view     = {divider_view[0], s_axi_aresetn};
    if (!s_axi_aresetn)
      race_reset_edge = edge_count;

    if (race_on && axi_phase) begin
      tight         = race_axi_edge == edge_count - 1;
      race_axi_edge = edge_count;

      // R, which only the AXI reset may drop
      if (race_pending && s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rdata !== race_expect)
          fail($sformatf("read of the counter at %03h in a reset race returned %0d, expected %0d",
                         counter_address(race_counter), s_axi_rdata, race_expect));
        race_pending = 1'b0;
      end else if (race_pending && !s_axi_rvalid) begin
        if (edge_count - race_reset_edge > 16)
          fail("R not presented in the axi_clk cycle after the AR handshake");
        race_pending = 1'b0;
        race_dropped++;
      end else if (s_axi_rvalid && s_axi_rready)
        fail("R response without a read");

      // AR
      if (s_axi_arvalid && s_axi_arready) begin
        if (race_pending)
          fail("arready high while a read is outstanding");
        race_counter = race_counters[race_next];
        race_expect  = 32'(model.due(race_counter));
        if (divider_released)
          model.taken(race_counter, model.due(race_counter));
        else
          race_kept++;
        if (tight)
          race_tight++;
        race_pending = 1'b1;
        race_reads++;
        race_next = (race_next + 1) % race_counters.size();
      end else if (!s_axi_arvalid)
        race_next = (race_next + 1) % race_counters.size();

      // Ports for the next axi_clk edge
      s_axi_arvalid <= !race_stop && (s_axi_aresetn || !race_compliant);
      s_axi_araddr  <= counter_address(race_counters[race_next]);
      s_axi_rready  <= 1'b1;
    end
  end

  // The reader takes the ports from the scheduler, and gives them back once
  // its last read has ended
  task automatic race_ports(logic on);
    if (on) begin
      while (read_r_next < reads_planned || write_next < writes_planned)
        @(posedge clk);
      @(negedge clk);
      schedule_on  = 1'b0;
      race_stop    = 1'b0;
      race_pending = 1'b0;
      race_on      = 1'b1;
    end else begin
      race_stop = 1'b1;
      do
        @(posedge clk);
      while (race_pending || s_axi_arvalid);
      @(negedge clk);
      race_on     = 1'b0;
      schedule_on = 1'b1;
    end
  endtask

  // ==========================================================================
  // Sequencer helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int aw_delay, input int w_delay,
                            output logic [31:0] result, output logic lost);
    axi_request_t request;
    int           ticket;
    request.write    = write;
    request.address  = address;
    request.data     = data;
    request.strobe   = strobe;
    request.aw_delay = aw_delay;
    request.w_delay  = w_delay;
    ticket = axi_issued;
    axi_issued++;
    axi_queue.push_back(request);
    while (axi_completed <= ticket)
      @(posedge clk);
    result = axi_result[ticket];
    lost   = axi_lost[ticket];
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    logic lost;
    axi_access(1'b0, address, '0, '0, 0, 0, value, lost);
    if (lost)
      fail($sformatf("read of %03h lost", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic        lost;
    axi_access(1'b1, address, value, strobe, 0, 0, unused, lost);
    if (lost)
      fail($sformatf("write of %03h lost", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== want)
      fail($sformatf("%s (register %03h): expected %08h, read %08h", what, address, want, value));
  endtask

  // --------------------------------------------------------------------------
  // Stream helpers
  // --------------------------------------------------------------------------

  function automatic message_t make_message(logic [3:0] kind, logic [47:0] seq, logic [63:0] id,
                                            logic [23:0] shares, logic side = 1'b0,
                                            logic [14:0] instrument = 15'd1,
                                            logic [31:0] price = 32'd100,
                                            logic [63:0] new_id = '0);
    message_t m;
    m.kind         = kind;
    m.seq          = seq;
    m.order_id     = id;
    m.new_order_id = new_id;
    m.side         = side;
    m.instrument   = instrument;
    m.price        = price;
    m.shares       = shares;
    return m;
  endfunction

  function automatic record_t make_record(logic [3:0] kind, logic [47:0] seq, logic [63:0] id,
                                          logic [23:0] shares = 24'd10, logic side = 1'b0,
                                          logic [14:0] instrument = 15'd1,
                                          logic [31:0] price = 32'd100);
    record_t r;
    r.kind       = kind;
    r.seq        = seq;
    r.order_id   = id;
    r.side       = side;
    r.instrument = instrument;
    r.price      = price;
    r.shares     = shares;
    return r;
  endfunction

  task automatic send(message_t m);
    msg_queue.push_back(m);
  endtask

  task automatic send_record(record_t r);
    snap_queue.push_back(r);
  endtask

  task automatic wait_messages();
    while (msg_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (msg_queue.size() != 0 || snap_queue.size() != 0)
      @(posedge clk);
    cycles(2);
  endtask

  // Wait for an idle unit
  task automatic quiesce(int extra = 40);
    int guard;
    wait_sent();
    guard = 0;
    while (model.outstanding != 0 && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (model.outstanding != 0)
      abort_run($sformatf("%0d expected events not seen within 5000 cycles", model.outstanding));
    cycles(extra);
  endtask

  // Fresh IDs at a chosen bank and set
  function automatic logic [63:0] id_in(int bank, int set);
    logic [63:0] id;
    do
      id = id_at(bank, set, 54'(rng.next()));
    while (feed.used.exists(id));
    feed.used[id] = 1;
    return id;
  endfunction

  function automatic logic [63:0] id_in_bank(int bank);
    return id_in(bank, rng.below(SETS));
  endfunction

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  task automatic read_status(output int state, output logic [31:0] value);
    read_reg(REG_STATUS, value);
    state = int'(value[2:0]);
  endtask

  task automatic wait_state(int want, int limit = 20000);
    int          state;
    logic [31:0] value;
    longint      begin_edge;
    begin_edge = edge_count;
    forever begin
      read_status(state, value);
      if (state == want)
        return;
      if (edge_count - begin_edge > limit) begin
        abort_run($sformatf("spine state %0d, expected %0d within %0d cycles", state, want, limit));
        return;
      end
      cycles(8);
    end
  endtask

  task automatic join_command();
    write_reg(REG_CONTROL, CONTROL_JOIN);
    model.join_request();
    feed.cleared();
    cycles(4);
    wait_state(STATE_RECOVERING);
  endtask

  task automatic counter_clear();
    write_reg(REG_CONTROL, CONTROL_CLEAR);
    model.counter_clear();
  endtask

  // Wait for the end of REPLAY
  task automatic finish_episode();
    wait_state(STATE_NORMAL);
    model.replay_done();
    feed.keep_tombs = 0;
  endtask

  // --------------------------------------------------------------------------
  // Register checks against the model
  // --------------------------------------------------------------------------

  task automatic status_registers();
    logic [31:0] value;
    logic [31:0] want;
    read_reg(REG_STATUS, value);
    want = {25'd0, model.skipping, model.s_valid, model.r_valid, model.e_valid, 3'(model.spine_state)};
    if (value !== want)
      fail($sformatf("STATUS: expected %08h, read %08h", want, value));
    if (model.e_valid) begin
      expect_reg(REG_EXPECTED_LO, model.e[31:0], "EXPECTED_LO");
      expect_reg(REG_EXPECTED_HI, {16'd0, model.e[47:32]}, "EXPECTED_HI");
    end
    if (model.r_valid) begin
      expect_reg(REG_RECOVERY_LO, model.r[31:0], "RECOVERY_LO");
      expect_reg(REG_RECOVERY_HI, {16'd0, model.r[47:32]}, "RECOVERY_HI");
    end
    if (model.s_valid) begin
      expect_reg(REG_SNAPSHOT_LO, model.s[31:0], "SNAPSHOT_LO");
      expect_reg(REG_SNAPSHOT_HI, {16'd0, model.s[47:32]}, "SNAPSHOT_HI");
    end
    expect_reg(REG_EPISODE, {29'd0, model.framing_seen, model.stale_seen, model.incomplete()}, "EPISODE");
    want = '0;
    for (int b = 0; b < BANKS; b++)
      want[8*b +: 8] = {3'd0, model.bank[b].incomplete, 1'b1, 3'(model.bank[b].state)};
    expect_reg(REG_BANK_STATUS, want, "BANK_STATUS");
  endtask

  // Bank counters whose split between direct and walked operations depends on timing
  // are held to the sums that do not. Each read clears its counter, so the
  // model's count restarts with it.
  task automatic counter_registers(input logic [3:0] skip_banks);
    logic [31:0] value;
    logic [31:0] seen[8];
    longint      want;
    for (int k = 0; k < SPINE_COUNTERS; k++) begin
      read_reg(REG_COUNTERS + 12'(4 * k), value);
      want = model.due(k);
      if (value !== 32'(want))
        fail($sformatf("spine counter at %03h: expected %0d, read %0d", REG_COUNTERS + 12'(4 * k),
                       32'(want), value));
      model.taken(k, want);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (skip_banks[b])
        continue;
      for (int k = 0; k < 8; k++)
        read_reg(REG_BANK_COUNTERS + 12'(32 * b + 4 * k), seen[k]);
      for (int k = 0; k < 8; k++) begin
        if (!model.bank[b].exact_split && (k == COUNT_APPLIED || k == COUNT_PARKED || k == COUNT_REPLAYED))
          continue;
        if (seen[k] !== 32'(model.bank[b].count[k]))
          fail($sformatf("bank %0d counter %0d: expected %0d, read %0d", b, k,
                         32'(model.bank[b].count[k]), seen[k]));
      end
      if (!model.bank[b].exact_split) begin
        want = model.bank[b].count[COUNT_APPLIED] + model.bank[b].count[COUNT_REPLAYED];
        if (seen[COUNT_APPLIED] + seen[COUNT_REPLAYED] !== 32'(want))
          fail($sformatf("bank %0d applied plus replayed: expected %0d, read %0d", b, 32'(want),
                         seen[COUNT_APPLIED] + seen[COUNT_REPLAYED]));
        if (seen[COUNT_PARKED] < seen[COUNT_REPLAYED] ||
            seen[COUNT_PARKED] > seen[COUNT_REPLAYED] + seen[COUNT_COVERED] + seen[COUNT_ORPHAN])
          fail($sformatf("bank %0d parked %0d outside replayed %0d to replayed+covered+orphan %0d",
                         b, seen[COUNT_PARKED], seen[COUNT_REPLAYED],
                         seen[COUNT_REPLAYED] + seen[COUNT_COVERED] + seen[COUNT_ORPHAN]));
      end
      for (int k = 0; k < 8; k++)
        model.taken(SPINE_COUNTERS + 8 * b + k, model.bank[b].count[k]);
      model.bank[b].exact_split = 1;
    end
  endtask

  // The checks run in a process of their own and are requested from the tests.
  // The simulator compiles a copy of a task into every place that calls it, and
  // with a copy of these register reads at every call the bench takes hours to
  // compile.
  localparam int CHECK_NONE     = 0;
  localparam int CHECK_STATUS   = 1;
  localparam int CHECK_COUNTERS = 2;

  int         check_kind  = CHECK_NONE;
  logic [3:0] check_banks = 4'b0000;

  task automatic check_status();
    check_kind = CHECK_STATUS;
    wait (check_kind == CHECK_NONE);
  endtask

  task automatic check_counters(input logic [3:0] skip_banks = 4'b0000);
    check_banks = skip_banks;
    check_kind  = CHECK_COUNTERS;
    wait (check_kind == CHECK_NONE);
  endtask

  initial begin : register_checks
    forever begin
      wait (check_kind != CHECK_NONE);
      if (check_kind == CHECK_STATUS)
        status_registers();
      else
        counter_registers(check_banks);
      check_kind = CHECK_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Run end
  // --------------------------------------------------------------------------

  task automatic report_missing();
    string lines[$];
    model.missing(lines);
    foreach (lines[k])
      fail(lines[k]);
  endtask

  // Final checks of one test; the run concludes after its last test
  task automatic finish_run();
    ready_mode = READY_ALWAYS;
    quiesce(200);
    report_missing();
    check_status();
    check_counters();
  endtask

  task automatic abort_run(string reason);
    fail(reason);
    report_missing();
    conclude();
  endtask

  task automatic conclude();
    $display("run %s: %0d messages, %0d snapshot records, %0d events, %0d cycles", run_name,
             msg_handshakes, snap_handshakes, evt_handshakes, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", run_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Power-on: both resets released in one cycle
  // ==========================================================================

  // The concurrent and simple immediate assertions stay off until the
  // power-on reset has reached every register, because the synchronized
  // resets that disable them have no value before it. The deferred assertion
  // of the AXI4-Lite responses stays on, since s_axi_aresetn holds bvalid and
  // rvalid low from the first edge. The run of those responses holds both
  // resets for 12 cycles.
  task automatic power_on();
    int length;
    length = (test_list[0] == "axi_reset_valids") ? 12 : 24;
    $assertcontrol(4, 3);
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (length) @(negedge clk);
    $asserton;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (6) @(posedge clk);
    phase_checks = 1'b1;
    axi_on       = 1'b1;
    expect_reg(REG_ID, ID_VALUE, "ID after power-on");
    wait_state(STATE_NORMAL, 1000);
  endtask

  // Stray snapshot records
  task automatic stray_feeder();
    int choice;
    while (stray_on) begin
      if (snap_queue.size() < 4) begin
        choice = rng.below(100);
        if (stray_orders || choice < 70)
          send_record(feed.stray_record(SNAP_ORDER));
        else if (choice < 85)
          send_record(feed.stray_record(SNAP_END));
        else begin
          send_record(feed.stray_record(SNAP_START));
          repeat (rng.below(4))
            send_record(feed.stray_record(SNAP_ORDER));
          send_record(feed.stray_record(SNAP_END));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic start_stray(logic orders_only = 1'b0);
    stray_on     = 1'b1;
    stray_orders = orders_only;
    fork
      stray_feeder();
    join_none
  endtask

  task automatic stop_stray();
    stray_on = 1'b0;
    while (snap_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic send_feed(int count);
    repeat (count)
      send(feed.next_message());
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic test_workload();
    record_t  records[$];
    message_t ahead[$];
    int       figure;

    feed.population = 900;
    ready_mode      = READY_LIGHT;

    // NORMAL, both inputs busy
    measure = 1;
    start_stray();
    send_feed(2400);
    wait_messages();
    stop_stray();
    measure = 0;
    quiesce();

    // Late join with missed messages
    join_command();
    feed.skip(40);
    send_feed(300);
    quiesce();
    repeat (300)
      ahead.push_back(feed.next_message());
    feed.snapshot(records);
    send_record(records.pop_front());
    wait_sent();
    cycles(8);

    model.mark_concurrent();
    measure = 1;
    foreach (ahead[k])
      send(ahead[k]);
    send_feed(900);
    while (records.size() > 1)
      send_record(records.pop_front());
    while (snap_queue.size() != 0)
      @(posedge clk);
    send_record(records.pop_front());
    wait_sent();
    measure = 0;
    finish_episode();
    if (model.bank[0].pending_peak > 200 || model.bank[1].pending_peak > 200 ||
        model.bank[2].pending_peak > 200 || model.bank[3].pending_peak > 200)
      fail("bench: pending store too close to full for an order-free check");

    // NORMAL again, both inputs busy
    measure = 1;
    start_stray();
    send_feed(2000);
    wait_messages();
    stop_stray();
    measure = 0;

    figure = (measure_cycles == 0) ? 0 : int'((measure_ops * 1000) / measure_cycles);
    $display("FIGURE spine_ops_per_kcycle %0d", figure);
    note($sformatf("%0d operations in %0d cycles with both inputs offered", measure_ops, measure_cycles));
    finish_run();
  endtask

  // ==========================================================================
  // Run: one bank back to back
  // ==========================================================================

  task automatic test_bank_throughput();
    int          worst;
    int          rate;
    logic [63:0] id;
    logic [63:0] other;
    logic [63:0] next_id;
    order_t      order;
    longint      first_edge;
    longint      last_edge;
    longint      first_ops;
    longint      last_ops;
    int          count;

    worst = 1000;
    ready_mode = READY_ALWAYS;
    logging = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      feed.bank_only = b;
      feed.keep_tombs = 0;
      count = 0;

      // Same-order updates back to back
      while (count < 500) begin
        id = feed.fresh_id();
        other = id_in(b, set_of(id));
        order = feed.random_order();
        order.shares = 24'd5000;
        send(feed.add(id, order));
        send(feed.add(other, order));
        count += 2;
        repeat (rng.range(3, 6)) begin
          send(feed.reduce(rng.chance(50) ? MSG_EXECUTE : MSG_CANCEL, id, 24'(rng.range(1, 200))));
          count++;
        end
        send(feed.reduce(MSG_EXECUTE, other, 24'd7));
        count++;
        if (rng.chance(40)) begin
          next_id = feed.fresh_id();
          send(feed.replace(id, next_id, feed.random_order()));
          id = next_id;
          count += 2;
          send(feed.reduce(MSG_CANCEL, id, 24'd1));
          count++;
        end
        send(feed.delete_order(id));
        send(feed.delete_order(other));
        count += 2;
      end

      // Steady-state acceptance rate
      msg_log.delete();
      wait_sent();
      first_edge = 0;
      last_edge = 0;
      first_ops = 0;
      last_ops = 0;
      count = 0;
      foreach (msg_log[k]) begin
        count += (msg_log[k].message.kind == MSG_REPLACE) ? 2 : 1;
        if (first_edge == 0 && count >= 60) begin
          first_edge = msg_log[k].edge_index;
          first_ops = count;
        end
        if (last_edge == 0 && count >= 460) begin
          last_edge = msg_log[k].edge_index;
          last_ops = count;
        end
      end
      rate = (last_edge > first_edge) ? int'(((last_ops - first_ops) * 1000) / (last_edge - first_edge)) : 0;
      note($sformatf("bank %0d: %0d operations per 1000 cycles", b, rate));
      if (rate < worst)
        worst = rate;
      quiesce();
    end
    logging = 1'b0;
    feed.bank_only = -1;
    $display("FIGURE bank_ops_per_kcycle %0d", worst);
    finish_run();
  endtask

  // ==========================================================================
  // Run: isolated latency to every bank
  // ==========================================================================

  int latency_table[string][int];

  // One operation alone, latency by kind and bank
  task automatic isolated(input message_t m, input string kinds[$]);
    longint hs_edge;
    string  kind;
    msg_log.delete();
    evt_log.delete();
    send(m);
    while (msg_log.size() == 0)
      @(posedge clk);
    hs_edge = msg_log[0].edge_index;
    quiesce(20);
    if (evt_log.size() != kinds.size()) begin
      fail($sformatf("isolated message type %0d: %0d events, expected %0d", m.kind, evt_log.size(),
                     kinds.size()));
      return;
    end
    foreach (evt_log[k]) begin
      kind = kinds[k];
      if (m.kind == MSG_REPLACE)
        kind = (evt_log[k].ev.kind == EVT_DELETE) ? kinds[0] : kinds[1];
      latency_table[kind][bank_of(evt_log[k].ev.order_id)] = int'(evt_log[k].edge_index - 1 - hs_edge);
    end
  endtask

  task automatic test_latency();
    logic [63:0] id;
    logic [63:0] twin;
    logic [63:0] away;
    logic [63:0] gone;
    logic [47:0] seq;
    longint      hs_edge;
    int          worst;
    int          spread;
    int          want;
    int          low;
    int          high;
    record_t     rec;

    ready_mode = READY_ALWAYS;
    logging = 1'b1;
    seq = 48'd5000;
    for (int b = 0; b < BANKS; b++) begin
      id   = id_in_bank(b);
      twin = id_in_bank(b);
      away = id_in_bank((b + 1) % BANKS);
      gone = id_in_bank(b);
      isolated(make_message(MSG_ADD, seq, id, 24'd1000), '{"add"});
      seq++;
      isolated(make_message(MSG_EXECUTE, seq, id, 24'd10), '{"execute"});
      seq++;
      isolated(make_message(MSG_CANCEL, seq, id, 24'd10), '{"cancel"});
      seq++;
      isolated(make_message(MSG_ADD, seq, id, 24'd5), '{"duplicate"});
      seq++;
      isolated(make_message(MSG_EXECUTE, seq, gone, 24'd5), '{"orphan"});
      seq++;
      isolated(make_message(MSG_REPLACE, seq, id, 24'd300, 1'b1, 15'd9, 32'd77, twin),
               '{"replace delete half", "replace add half, same bank"});
      seq++;
      isolated(make_message(MSG_REPLACE, seq, twin, 24'd200, 1'b0, 15'd8, 32'd66, away),
               '{"replace delete half", "replace add half, other bank"});
      seq++;
      isolated(make_message(MSG_DELETE, seq, away, 24'd0), '{"delete"});
      seq++;
    end

    // Snapshot inserts
    join_command();
    send_record(make_record(SNAP_START, seq + 48'd10, feed.spare_id()));
    quiesce();
    for (int b = 0; b < BANKS; b++) begin
      snap_log.delete();
      evt_log.delete();
      rec = make_record(SNAP_ORDER, '0, id_in_bank(b), 24'd50);
      send_record(rec);
      while (snap_log.size() == 0)
        @(posedge clk);
      hs_edge = snap_log[0].edge_index;
      quiesce(20);
      if (evt_log.size() != 1)
        fail($sformatf("snapshot order to bank %0d: %0d events", b, evt_log.size()));
      else
        latency_table["snapshot order"][b] = int'(evt_log[0].edge_index - 1 - hs_edge);
    end
    send_record(make_record(SNAP_END, seq + 48'd10, feed.spare_id()));
    quiesce();
    finish_episode();
    logging = 1'b0;

    // Figures and specified latencies
    worst = 0;
    spread = 0;
    foreach (latency_table[kind]) begin
      want = 9;
      if (kind == "replace add half, other bank")
        want = 10;
      if (kind == "replace add half, same bank")
        want = 11;
      low = 1000;
      high = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (!latency_table[kind].exists(b)) begin
          fail($sformatf("no latency measured for %s at bank %0d", kind, b));
          continue;
        end
        note($sformatf("latency %s, bank %0d: %0d", kind, b, latency_table[kind][b]));
        if (latency_table[kind][b] != want)
          fail($sformatf("latency of %s at bank %0d is %0d cycles, specified %0d", kind, b,
                         latency_table[kind][b], want));
        if (latency_table[kind][b] < low)
          low = latency_table[kind][b];
        if (latency_table[kind][b] > high)
          high = latency_table[kind][b];
      end
      if (high > worst)
        worst = high;
      if (high - low > spread)
        spread = high - low;
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", spread);
    finish_run();
  endtask

  // ==========================================================================
  // Run: late join, snapshot ahead of the messages (design review R2)
  // ==========================================================================

  task automatic test_late_join();
    logic [63:0] order_x;
    logic [63:0] order_a;
    logic [63:0] order_y;
    logic [63:0] order_z;
    logic [63:0] order_p;
    logic [63:0] order_q;
    logic [47:0] base;
    logic [47:0] snapshot_seq;

    ready_mode = READY_ALWAYS;
    order_x = id_in_bank(0);
    order_a = id_in_bank(1);
    order_y = id_in_bank(2);
    order_z = id_in_bank(3);
    order_p = id_in_bank(0);
    order_q = id_in_bank(1);

    // Join with E invalid
    join_command();
    send_record(make_record(SNAP_START, 48'd400, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, 48'd0, order_q, 24'd30, 1'b1, 15'd11, 32'd1100));
    send_record(make_record(SNAP_END, 48'd400, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    send(make_message(MSG_EXECUTE, 48'd399, order_q, 24'd5, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, 48'd401, order_q, 24'd5, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, 48'd402, order_q, 24'd50, 1'b0, 15'd0, 32'd0));

    // Book before the join
    send(make_message(MSG_ADD, 48'd403, order_p, 24'd400, 1'b1, 15'd12, 32'd1200));
    send(make_message(MSG_ADD, 48'd404, order_q, 24'd100, 1'b0, 15'd13, 32'd1300));
    quiesce();

    // Join, then messages from R
    join_command();
    base = 48'd405;
    send(make_message(MSG_ADD, base, order_a, 24'd600, 1'b0, 15'd21, 32'd2100));
    send(make_message(MSG_ADD, base + 48'd1, order_z, 24'd90, 1'b1, 15'd24, 32'd2400));
    send(make_message(MSG_EXECUTE, base + 48'd2, order_p, 24'd100, 1'b0, 15'd0, 32'd0));
    quiesce();
    check_status();

    // Snapshot ahead of the stream
    // Order X is added at base+10 and executed at base+15, so its record holds 200 shares.
    snapshot_seq = base + 48'd20;
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, 48'd0, order_x, 24'd200, 1'b1, 15'd20, 32'd2000));
    send_record(make_record(SNAP_ORDER, 48'd0, order_a, 24'd550, 1'b0, 15'd21, 32'd2100));
    send_record(make_record(SNAP_ORDER, 48'd0, order_p, 24'd300, 1'b1, 15'd12, 32'd1200));
    send_record(make_record(SNAP_ORDER, 48'd0, order_z, 24'd90, 1'b1, 15'd24, 32'd2400));
    send_record(make_record(SNAP_ORDER, 48'd0, order_q, 24'd100, 1'b0, 15'd13, 32'd1300));
    send_record(make_record(SNAP_ORDER, 48'd0, order_y, 24'd70, 1'b0, 15'd22, 32'd2200));
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();

    // Stream catches up
    // At or below S only the live order A applies.
    send(make_message(MSG_EXECUTE, base + 48'd3, order_a, 24'd50, 1'b1, 15'd5, 32'd5));
    for (int k = 4; k < 10; k++)
      send(make_message(MSG_EXECUTE, base + 48'(k), order_q, 24'd1, 1'b0, 15'd13, 32'd0));
    send(make_message(MSG_ADD, base + 48'd10, order_x, 24'd300, 1'b1, 15'd20, 32'd2000));
    send(make_message(MSG_ADD, base + 48'd11, order_y, 24'd70, 1'b0, 15'd22, 32'd2200));
    for (int k = 12; k < 15; k++)
      send(make_message(MSG_CANCEL, base + 48'(k), order_p, 24'd1, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, base + 48'd15, order_x, 24'd100, 1'b0, 15'd0, 32'd0));
    for (int k = 16; k <= 20; k++)
      send(make_message(MSG_ADD, base + 48'(k), order_x, 24'd1, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, base + 48'd21, order_x, 24'd50, 1'b0, 15'd3, 32'd4));
    send(make_message(MSG_CANCEL, base + 48'd22, order_z, 24'd90, 1'b0, 15'd3, 32'd4));
    send(make_message(MSG_EXECUTE, base + 48'd23, order_y, 24'd10, 1'b1, 15'd3, 32'd4));
    send(make_message(MSG_EXECUTE, base + 48'd15, order_x, 24'd100, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd24, order_x, 24'd0, 1'b0, 15'd3, 32'd4));
    send(make_message(MSG_EXECUTE, base + 48'd25, order_x, 24'd1, 1'b0, 15'd3, 32'd4));
    send(make_message(MSG_CANCEL, base + 48'd26, order_p, 24'd297, 1'b0, 15'd3, 32'd4));
    quiesce();
    check_status();

    // Snapshot ahead of E after a join
    join_command();
    base = base + 48'd27;
    snapshot_seq = base + 48'd12;
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, 48'd0, order_q, 24'd40, 1'b1, 15'd31, 32'd3100));
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    send(make_message(MSG_EXECUTE, base - 48'd1, order_q, 24'd5, 1'b0, 15'd0, 32'd0));
    for (int k = 0; k <= 12; k++)
      send(make_message(MSG_EXECUTE, base + 48'(k), order_q, 24'd1, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, base + 48'd13, order_q, 24'd5, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, base + 48'd14, order_q, 24'd50, 1'b0, 15'd0, 32'd0));
    finish_run();
  endtask

  // ==========================================================================
  // Run: REPLAY under live load on the walked sets (design review R1)
  // ==========================================================================

  task automatic test_replay_load();
    logic [63:0] prior[BANKS][128];
    logic [63:0] fresh;
    logic [47:0] seq;
    logic [47:0] snapshot_seq;
    int          offset;
    int          set;
    int          offsets[3] = '{0, 6, -4};

    ready_mode = READY_ALWAYS;
    seq = 48'd10000;
    for (int episode = 0; episode < 3; episode++) begin
      offset = offsets[episode];

      // Prior book in sets 0 to 127
      foreach (prior[b, s])
        prior[b][s] = id_in(b, s);
      join_command();

      // Parks covered by the walk
      for (int s = 0; s < 128; s++)
        for (int b = 0; b < BANKS; b++)
          if (s % 2 == 0) begin
            send(make_message(MSG_EXECUTE, seq, prior[b][s], 24'd3, 1'b0, 15'd0, 32'd0));
            seq++;
          end
      quiesce();
      snapshot_seq = seq - 48'd1;
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      quiesce();

      // Parks applied by the walk
      for (int s = 0; s < 128; s++)
        for (int b = 0; b < BANKS; b++)
          if (s % 2 == 1 || s % 4 == 0) begin
            send(make_message(MSG_CANCEL, seq, prior[b][s], 24'd2, 1'b1, 15'd1, 32'd1));
            seq++;
          end
      quiesce();
      for (int s = 0; s < 128; s++)
        for (int b = 0; b < BANKS; b++)
          send_record(make_record(SNAP_ORDER, '0, prior[b][s], 24'(1000 + s), 1'(s), 15'(s), 32'(b)));
      quiesce();

      // Live operations behind the walk
      model.mark_concurrent();
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      for (int step = 0; step < 128; step++)
        for (int b = 0; b < BANKS; b++) begin
          set = step + offset;
          if (set < 0 || set >= 128)
            continue;
          case ((step + b) % 4)
            0: send(make_message(MSG_EXECUTE, seq, prior[b][set], 24'd1, 1'b0, 15'd0, 32'd0));
            1: send(make_message(MSG_EXECUTE, seq, id_in(b, set), 24'd1, 1'b0, 15'd0, 32'd0));
            2: begin
              fresh = id_in(b, set);
              send(make_message(MSG_ADD, seq, fresh, 24'd30, 1'b1, 15'd2, 32'd3));
              seq++;
              send(make_message(MSG_CANCEL, seq, fresh, 24'd30, 1'b1, 15'd2, 32'd3));
            end
            default: send(make_message(MSG_CANCEL, seq, prior[b][set], 24'd1, 1'b0, 15'd0, 32'd0));
          endcase
          seq++;
        end
      quiesce();
      finish_episode();

      // Every walked order once more in NORMAL
      for (int s = 0; s < 128; s += 5)
        for (int b = 0; b < BANKS; b++) begin
          send(make_message(MSG_DELETE, seq, prior[b][s], 24'd0, 1'b0, 15'd0, 32'd0));
          seq++;
        end
      quiesce();
    end

    // Appends behind the walk head
    // These are counterexamples C1 and C2 of the protocol models.
    for (int round = 0; round < 3; round++) begin
      logic [63:0] resting[BANKS];
      logic [63:0] absent[BANKS];
      logic [63:0] tomb[BANKS];
      join_command();
      snapshot_seq = seq - 48'd1;
      for (int b = 0; b < BANKS; b++) begin
        resting[b] = id_in(b, 200 + round);
        absent[b]  = id_in(b, 200 + round);
        tomb[b]    = id_in(b, 220 + round);
        send(make_message(MSG_ADD, seq, resting[b], 24'd50, 1'b1, 15'd5, 32'd500));
        seq++;
        send(make_message(MSG_ADD, seq, tomb[b], 24'd40, 1'b0, 15'd6, 32'd600));
        seq++;
      end
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_EXECUTE, seq, absent[b], 24'd7, 1'b1, 15'd7, 32'd700));
        seq++;
        send(make_message(MSG_DELETE, seq, tomb[b], 24'd0));
        seq++;
        send(make_message(MSG_EXECUTE, seq, tomb[b], 24'd3));
        seq++;
        send(make_message(MSG_EXECUTE, seq, id_in(b, 230 + round), 24'd4));
        seq++;
      end
      quiesce();
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      quiesce();
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      cycles(round);
      for (int b = 0; b < BANKS; b++) begin
        if (round == 1) begin
          send(make_message(MSG_EXECUTE, seq, id_in(b, 240), 24'd2));
          seq++;
        end
        send(make_message(MSG_EXECUTE, seq, resting[b], 24'd5));
        seq++;
      end
      quiesce();
      finish_episode();
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_DELETE, seq, resting[b], 24'd0));
        seq++;
      end
      quiesce();
      check_status();
    end

    // Long chains under live load on the same orders
    // Sets 128 to 159 of every bank hold four parks each, applied by the walk.
    // Live cancels on the same orders follow END at once, so each one that
    // finds its chain still non-empty parks behind the rest of it, and the
    // shares of every event show the order in which they were applied.
    begin
      logic [63:0] chained[BANKS][32];
      foreach (chained[b, s])
        chained[b][s] = id_in(b, 128 + s);
      join_command();
      snapshot_seq = seq - 48'd1;
      for (int round = 0; round < 4; round++)
        for (int s = 0; s < 32; s++)
          for (int b = 0; b < BANKS; b++) begin
            send(make_message(MSG_CANCEL, seq, chained[b][s], 24'(1 + round), 1'b0, 15'd0, 32'd0));
            seq++;
          end
      quiesce();
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      for (int s = 0; s < 32; s++)
        for (int b = 0; b < BANKS; b++)
          send_record(make_record(SNAP_ORDER, '0, chained[b][s], 24'd500, 1'(b), 15'(s), 32'(s)));
      quiesce();
      model.mark_concurrent();
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      wait_sent();
      for (int round = 0; round < 3; round++)
        for (int s = 0; s < 32; s++)
          for (int b = 0; b < BANKS; b++) begin
            send(make_message(MSG_CANCEL, seq, chained[b][s], 24'(10 + round), 1'b0, 15'd0, 32'd0));
            seq++;
          end
      quiesce();
      finish_episode();
      check_status();
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: snapshot framing faults (design review R3)
  // ==========================================================================

  task automatic test_framing();
    logic [63:0] ids[16];
    logic [47:0] seq;
    logic [47:0] recovery;
    logic [47:0] snapshot_seq;
    logic [31:0] value;
    int          state;

    ready_mode = READY_ALWAYS;
    foreach (ids[k])
      ids[k] = id_in_bank(k % BANKS);

    // Book in NORMAL
    seq = 48'd100;
    for (int k = 0; k < 4; k++) begin
      send(make_message(MSG_ADD, seq, ids[k], 24'd100, 1'b0, 15'(k), 32'(k)));
      seq++;
    end
    quiesce();

    // Snapshot records in NORMAL
    send_record(make_record(SNAP_START, 48'd50, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[0]));
    quiesce();
    read_status(state, value);
    if (!value[6])
      fail("STATUS does not show the snapshot being skipped in NORMAL");
    send_record(make_record(SNAP_END, 48'd50, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, feed.spare_id()));
    send_record(make_record(SNAP_END, 48'd50, feed.spare_id()));
    send_record(make_record(4'd0, 48'd50, feed.spare_id()));
    send_record(make_record(4'd9, 48'd50, feed.spare_id()));
    quiesce();
    check_status();

    // Duplicates and unknown types
    send(make_message(MSG_ADD, seq - 48'd2, feed.spare_id(), 24'd5));
    send(make_message(4'd7, seq, feed.spare_id(), 24'd5));
    seq++;
    send(make_message(4'd0, seq, feed.spare_id(), 24'd5));
    seq++;
    send(make_message(4'd15, seq, feed.spare_id(), 24'd5));
    seq++;
    send(make_message(MSG_EXECUTE, seq, ids[1], 24'd5));
    seq++;
    quiesce();
    check_status();

    // ORDER and END before START
    join_command();
    recovery = seq;
    send(make_message(MSG_ADD, seq, ids[4], 24'd100));
    seq++;
    send(make_message(MSG_EXECUTE, seq, ids[0], 24'd10));
    seq++;
    quiesce();
    send_record(make_record(SNAP_ORDER, '0, ids[0], 24'd100));
    send_record(make_record(SNAP_END, 48'd300, feed.spare_id()));
    quiesce();
    check_status();

    // Stale snapshot, S below R-1
    send_record(make_record(SNAP_START, recovery - 48'd2, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[5], 24'd100));
    quiesce();
    check_status();
    send_record(make_record(SNAP_START, recovery + 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[6], 24'd100));
    send_record(make_record(4'd12, recovery, feed.spare_id()));
    send_record(make_record(SNAP_END, recovery, feed.spare_id()));
    quiesce();
    check_status();

    // Snapshot at S = R-1
    send_record(make_record(SNAP_START, recovery - 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[0], 24'd90));
    send_record(make_record(SNAP_ORDER, '0, ids[1], 24'd95));
    send_record(make_record(4'd4, recovery, feed.spare_id()));
    quiesce();
    check_status();

    // Second START in LOADING
    send_record(make_record(SNAP_START, seq - 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[0], 24'd90));
    send_record(make_record(SNAP_ORDER, '0, ids[4], 24'd100));
    quiesce();
    check_status();

    // Gap in LOADING
    seq = seq + 48'd5;
    send(make_message(MSG_ADD, seq, ids[7], 24'd100));
    seq++;
    quiesce();
    check_status();
    send_record(make_record(SNAP_ORDER, '0, ids[1], 24'd95));
    send_record(make_record(SNAP_END, seq, feed.spare_id()));
    quiesce();
    check_status();
    check_counters();

    // Records during a long walk in every bank. In the later episodes each
    // bank's parks share one chain, and the START that brings the CLEAR in
    // REPLAY is moved by one cycle each time, so that in some episode every
    // bank's walk becomes ready in the cycle after its CLEAR issues.
    for (int round = 0; round < 5; round++) begin
      if (round > 0) begin
        send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
        quiesce();
        finish_episode();
        join_command();
      end
      for (int k = 0; k < ((round == 0) ? 200 : 60); k++)
        for (int b = 0; b < BANKS; b++) begin
          send(make_message(MSG_EXECUTE, seq, (round == 0) ? id_in_bank(b) : id_in(b, 40 + b), 24'd1));
          seq++;
        end
      quiesce();
      snapshot_seq = seq - 48'd1;
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      send_record(make_record(SNAP_ORDER, '0, ids[8], 24'd10));
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      wait_sent();
      wait_state(STATE_REPLAY, 200);
      if (round > 0)
        cycles(round - 1);
      send_record(make_record(SNAP_ORDER, '0, ids[9], 24'd10));
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      send_record(make_record(SNAP_ORDER, '0, ids[10], 24'd10));
      quiesce();
      check_status();
      check_counters(4'b1111);
    end
    counter_clear();

    // Join in LOADING
    join_command();
    send(make_message(MSG_ADD, seq, ids[11], 24'd100));
    seq++;
    quiesce();
    send_record(make_record(SNAP_START, seq - 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[12], 24'd10));
    quiesce();
    check_status();
    join_command();
    check_status();

    // Two join commands back to back
    write_reg(REG_CONTROL, CONTROL_JOIN);
    model.join_request();
    write_reg(REG_CONTROL, CONTROL_JOIN);
    model.join_request();
    cycles(4);
    wait_state(STATE_RECOVERING);
    check_status();

    // START older than R after a join
    send(make_message(MSG_ADD, seq, ids[11], 24'd100));
    seq++;
    quiesce();
    join_command();
    send_record(make_record(SNAP_START, seq - 48'd2, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[11], 24'd100));
    send_record(make_record(SNAP_END, seq - 48'd2, feed.spare_id()));
    quiesce();
    check_status();
    send_record(make_record(SNAP_START, seq - 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_END, seq - 48'd1, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    send(make_message(MSG_EXECUTE, seq - 48'd1, ids[11], 24'd5));
    send(make_message(MSG_EXECUTE, seq, ids[11], 24'd5));
    seq++;
    quiesce();
    check_status();

    // Gap in RECOVERING, then a clean episode
    send(make_message(MSG_ADD, seq + 48'd100, ids[13], 24'd100));
    quiesce();
    send(make_message(MSG_ADD, seq + 48'd300, ids[14], 24'd100));
    quiesce();
    seq = seq + 48'd301;
    send_record(make_record(SNAP_START, seq - 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[15], 24'd10));
    send_record(make_record(SNAP_END, seq - 48'd1, feed.spare_id()));
    quiesce();
    finish_episode();
    send(make_message(MSG_EXECUTE, seq, ids[15], 24'd10));
    seq++;
    send(make_message(MSG_EXECUTE, seq, ids[14], 24'd10));
    seq++;
    finish_run();
  endtask

  // ==========================================================================
  // Run: recovery limits (design review R4)
  // ==========================================================================

  task automatic test_limits();
    logic [63:0] ids[24];
    logic [47:0] seq;
    logic [47:0] tomb_top;
    int          bank;
    int          set;

    ready_mode = READY_ALWAYS;
    bank = 1;
    set  = 37;
    foreach (ids[k])
      ids[k] = id_in(bank, set);
    seq = 48'd3000;

    // Set full in NORMAL: no incomplete flag
    for (int k = 0; k < 5; k++) begin
      send(make_message(MSG_ADD, seq, ids[k], 24'd100, 1'b1, 15'(k), 32'(k)));
      seq++;
    end
    send(make_message(MSG_ADD, seq, ids[1], 24'd100));
    seq++;
    for (int k = 0; k < 4; k++) begin
      send(make_message(MSG_DELETE, seq, ids[k], 24'd0));
      seq++;
    end
    send(make_message(MSG_EXECUTE, seq, ids[4], 24'd100));
    seq++;
    quiesce();
    check_status();

    // TOMB eviction before START
    join_command();
    for (int k = 5; k < 9; k++) begin
      send(make_message(MSG_ADD, seq, ids[k], 24'd60));
      seq++;
      send(make_message(MSG_CANCEL, seq, ids[k], 24'd60));
      seq++;
    end
    send(make_message(MSG_ADD, seq, ids[9], 24'd10));
    seq++;
    send(make_message(MSG_ADD, seq, ids[10], 24'd10));
    seq++;
    quiesce();
    check_status();

    // START below the highest eviction
    send_record(make_record(SNAP_START, seq - 48'd8, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[11], 24'd10));
    send_record(make_record(SNAP_END, seq - 48'd8, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();

    // NORMAL takes any TOMB
    send(make_message(MSG_ADD, seq, ids[12], 24'd10));
    seq++;
    send(make_message(MSG_ADD, seq, ids[13], 24'd10));
    seq++;
    send(make_message(MSG_ADD, seq, ids[14], 24'd10));
    seq++;
    quiesce();
    check_status();
    for (int k = 9; k < 15; k++)
      if (k != 11 && k != 14) begin
        send(make_message(MSG_DELETE, seq, ids[k], 24'd0));
        seq++;
      end
    quiesce();

    // TOMB reuse from START on, complete episode
    join_command();
    for (int k = 15; k < 18; k++) begin
      send(make_message(MSG_ADD, seq, ids[k], 24'd60));
      seq++;
      send(make_message(MSG_EXECUTE, seq, ids[k], 24'd60));
      seq++;
    end
    send(make_message(MSG_ADD, seq, ids[18], 24'd10));
    seq++;
    send(make_message(MSG_ADD, seq, ids[19], 24'd10));
    seq++;
    quiesce();
    tomb_top = seq - 48'd1;
    send_record(make_record(SNAP_START, tomb_top, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[20], 24'd10));
    send_record(make_record(SNAP_ORDER, '0, ids[21], 24'd10));
    send_record(make_record(SNAP_END, tomb_top, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    check_counters();

    // Pending store full
    join_command();
    for (int k = 0; k < 260; k++) begin
      send(make_message(MSG_EXECUTE, seq, id_in_bank(2), 24'(k + 1), 1'b1, 15'(k), 32'(k)));
      seq++;
    end
    send(make_message(MSG_ADD, seq, id_in_bank(2), 24'd10));
    seq++;
    send(make_message(MSG_DELETE, seq, id_in_bank(2), 24'd10));
    seq++;
    quiesce();
    check_status();
    send_record(make_record(SNAP_START, seq - 48'd8, feed.spare_id()));
    send_record(make_record(SNAP_END, seq - 48'd8, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();

    // Insert in REPLAY beside a TOMB above S
    join_command();
    tomb_top = seq;
    for (int k = 0; k < 200; k++) begin
      send(make_message(MSG_EXECUTE, seq, id_in(1, 100 + k % 100), 24'd1));
      seq++;
    end
    for (int k = 0; k < 4; k++) begin
      send(make_message(MSG_ADD, seq, ids[k], 24'd30, 1'b0, 15'(k), 32'(k)));
      seq++;
    end
    quiesce();
    send_record(make_record(SNAP_START, tomb_top + 48'd199, feed.spare_id()));
    quiesce();
    send_record(make_record(SNAP_END, tomb_top + 48'd199, feed.spare_id()));
    send(make_message(MSG_REPLACE, seq, ids[0], 24'd30, 1'b1, 15'd9, 32'd9, ids[4]));
    seq++;
    quiesce();
    finish_episode();
    check_status();

    // Removal beyond the remaining shares
    send(make_message(MSG_ADD, seq, ids[23], 24'd50, 1'b1, 15'd77, 32'd777));
    seq++;
    send(make_message(MSG_EXECUTE, seq, ids[23], 24'd20));
    seq++;
    send(make_message(MSG_CANCEL, seq, ids[23], 24'd45, 1'b0, 15'd1, 32'd1));
    seq++;
    send(make_message(MSG_EXECUTE, seq, ids[23], 24'd1));
    seq++;
    quiesce();

    // Evictions alone above S, in every bank
    evict_every_bank(seq);

    // Sequences above bit 32
    limits_high();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Incomplete flag from evictions alone
  // --------------------------------------------------------------------------
  // In one set of each bank four TOMBs are left before START and two of them
  // are evicted. S falls between the two evicted removals, so every bank
  // flags the episode incomplete at START, with no set-full drop to do it.
  task automatic evict_every_bank(inout logic [47:0] seq);
    logic [63:0] ids[BANKS][6];
    logic [47:0] snapshot_seq;

    foreach (ids[b, k])
      ids[b][k] = id_in(b, 60 + b);
    join_command();
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_ADD, seq, ids[b][k], 24'd40));
        seq++;
        send(make_message(MSG_CANCEL, seq, ids[b][k], 24'd40));
        seq++;
      end
      if (k == 0)
        snapshot_seq = seq;
    end
    for (int k = 4; k < 6; k++)
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_ADD, seq, ids[b][k], 24'd10));
        seq++;
      end
    quiesce();
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    quiesce();
    check_status();
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    for (int b = 0; b < BANKS; b++)
      for (int k = 4; k < 6; k++) begin
        send(make_message(MSG_DELETE, seq, ids[b][k], 24'd0));
        seq++;
      end
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // TOMB choice with high removal sequences
  // --------------------------------------------------------------------------
  // Four sets of one bank are filled with four TOMBs each, and in set p the
  // oldest one sits in way p. The first message, at base, finds a gap and opens
  // the episode, and the caller places base so that the removal sequences
  // differ above bit 32.
  task automatic tomb_order_episode(input int bank, input logic [47:0] base, output logic [47:0] next_seq);
    logic [63:0] orders[4][4];
    logic [63:0] newcomer[4];
    logic [63:0] snapped[4];
    int          sets[4];
    int          removal[4][4];
    int          slot;
    logic [47:0] seq;
    logic [47:0] snapshot_seq;

    sets = '{150, 3, 77, 254};
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++)
        orders[p][w] = id_in(bank, sets[p]);
      newcomer[p] = id_in(bank, sets[p]);
      snapped[p]  = id_in(bank, sets[p]);
      removal[p][0] = p;
      slot = 1;
      for (int w = 0; w < 4; w++)
        if (w != p) begin
          removal[p][slot] = w;
          slot++;
        end
    end
    seq = base;

    // Four LIVE orders per set, ways 0 to 3
    for (int w = 0; w < 4; w++)
      for (int p = 0; p < 4; p++) begin
        send(make_message(MSG_ADD, seq, orders[p][w], 24'(20 + w), 1'(w), 15'(p), 32'(w)));
        seq++;
      end
    feed.cleared();
    quiesce();

    // Removals, oldest first
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (k[0])
          send(make_message(MSG_EXECUTE, seq, orders[p][removal[p][k]], 24'(20 + removal[p][k])));
        else
          send(make_message(MSG_DELETE, seq, orders[p][removal[p][k]], 24'd0));
        seq++;
      end
      if (k == 2)
        snapshot_seq = seq - 48'd1;
    end
    quiesce();
    check_status();

    // Evictions before START
    // The newcomer takes the oldest TOMB. The oldest order comes back only if its
    // TOMB was the one taken, and then evicts the second oldest.
    for (int p = 0; p < 4; p++) begin
      send(make_message(MSG_ADD, seq, newcomer[p], 24'd33, 1'b1, 15'd5, 32'd55));
      seq++;
    end
    for (int p = 0; p < 4; p++) begin
      send(make_message(MSG_ADD, seq, orders[p][p], 24'd44, 1'b0, 15'd6, 32'd66));
      seq++;
    end
    quiesce();
    check_status();

    // TOMB reuse from START on
    // Only the third removal is at most S, and the highest eviction is below S.
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    for (int p = 0; p < 4; p++) begin
      send_record(make_record(SNAP_ORDER, '0, snapped[p], 24'd12, 1'b1, 15'd7, 32'd77));
      send_record(make_record(SNAP_ORDER, '0, orders[p][removal[p][3]], 24'd20));
    end
    quiesce();
    check_status();
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();

    // Book after the episode
    for (int p = 0; p < 4; p++) begin
      send(make_message(MSG_EXECUTE, seq, orders[p][removal[p][3]], 24'd1));
      seq++;
      send(make_message(MSG_EXECUTE, seq, orders[p][removal[p][2]], 24'd1));
      seq++;
      send(make_message(MSG_EXECUTE, seq, orders[p][p], 24'd4));
      seq++;
      send(make_message(MSG_CANCEL, seq, newcomer[p], 24'd3));
      seq++;
      send(make_message(MSG_CANCEL, seq, snapped[p], 24'd2));
      seq++;
    end
    quiesce();
    check_status();
    check_counters();
    next_seq = seq;
  endtask

  // --------------------------------------------------------------------------
  // CLEAR right behind a park
  // --------------------------------------------------------------------------
  // Operations on unknown orders park in RECOVERING on the sets given, the last
  // one on the last set, and the next message finds a gap. The gap message adds
  // the last parked order again, so a chain left non-empty by the CLEAR would
  // replay the old execute onto it at END.
  task automatic clear_behind_park(input int bank, input int sets[$], input logic [47:0] base,
                                   output logic [47:0] next_seq);
    logic [63:0] parked[$];
    logic [47:0] seq;
    logic [47:0] gap_seq;

    seq = base;
    join_command();
    foreach (sets[k])
      parked.push_back(id_in(bank, sets[k]));
    foreach (parked[k]) begin
      send(make_message(MSG_EXECUTE, seq, parked[k], 24'(5 + k), 1'b1, 15'd3, 32'd30));
      seq++;
    end

    // Gap behind the last park
    gap_seq = seq + 48'd9;
    send(make_message(MSG_ADD, gap_seq, parked[parked.size() - 1], 24'd50, 1'b0, 15'd8, 32'd80));
    feed.cleared();
    seq = gap_seq + 48'd1;
    for (int k = 0; k < parked.size() - 1; k++) begin
      send(make_message(MSG_ADD, seq, parked[k], 24'd50, 1'b0, 15'd8, 32'd80));
      seq++;
    end
    quiesce();
    check_status();

    // Episode with empty chains
    send_record(make_record(SNAP_START, gap_seq, feed.spare_id()));
    send_record(make_record(SNAP_END, gap_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    foreach (parked[k]) begin
      send(make_message(MSG_EXECUTE, seq, parked[k], 24'd50));
      seq++;
    end
    quiesce();
    check_status();
    check_counters();
    next_seq = seq;
  endtask

  // START against R-1 with high sequence numbers
  // R comes from a gap to the given value and then from a join one message
  // later. Each time START at R-2 is stale and START at R-1 is taken, so every
  // bit of the bound is seen both set and clear.
  task automatic stale_bound(input logic [47:0] recovery, inout logic [47:0] seq);
    logic [63:0] parked;

    parked = id_in_bank(3);
    send(make_message(MSG_EXECUTE, recovery, parked, 24'd3));
    feed.cleared();
    seq = recovery + 48'd1;
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        join_command();
      quiesce();
      check_status();
      send_record(make_record(SNAP_START, model.r - 48'd2, feed.spare_id()));
      send_record(make_record(SNAP_ORDER, '0, parked, 24'd10));
      send_record(make_record(SNAP_END, model.r - 48'd2, feed.spare_id()));
      quiesce();
      check_status();
      send_record(make_record(SNAP_START, model.r - 48'd1, feed.spare_id()));
      send_record(make_record(SNAP_ORDER, '0, parked, 24'd10));
      send_record(make_record(SNAP_END, model.r - 48'd1, feed.spare_id()));
      quiesce();
      finish_episode();
      check_status();
    end
    send(make_message(MSG_EXECUTE, seq, parked, 24'd1));
    seq++;
    quiesce();
    check_counters();
  endtask

  // Every set of every bank parks once, which fills each pending store. The
  // parks are replayed onto snapshot orders, then parked again right ahead of
  // a CLEAR, after which their orders are added again: a chain that the CLEAR
  // left behind replays its old operation onto the new order at END.
  task automatic park_every_set(inout logic [47:0] seq);
    logic [63:0] orders[BANKS][SETS];
    logic [47:0] snapshot_seq;
    logic [47:0] gap_seq;

    foreach (orders[b, s])
      orders[b][s] = id_in(b, s);

    // Parks replayed by the walk
    join_command();
    snapshot_seq = seq - 48'd1;
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_CANCEL, seq, orders[b][s], 24'(1 + s % 7), 1'b0, 15'd0, 32'd0));
        seq++;
      end
    quiesce();
    check_status();
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++)
        send_record(make_record(SNAP_ORDER, '0, orders[b][s], 24'd100, 1'(s), 15'(s), 32'(b)));
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    check_counters();

    // Parks left by a CLEAR
    join_command();
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_EXECUTE, seq, orders[b][s], 24'd2, 1'b1, 15'd3, 32'd30));
        seq++;
      end
    gap_seq = seq + 48'd9;
    send(make_message(MSG_ADD, gap_seq, orders[BANKS - 1][SETS - 1], 24'd50, 1'b0, 15'd8, 32'd80));
    feed.cleared();
    seq = gap_seq + 48'd1;
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++)
        if (b != BANKS - 1 || s != SETS - 1) begin
          send(make_message(MSG_ADD, seq, orders[b][s], 24'd50, 1'b0, 15'd8, 32'd80));
          seq++;
        end
    quiesce();
    check_status();
    send_record(make_record(SNAP_START, gap_seq, feed.spare_id()));
    send_record(make_record(SNAP_END, gap_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    for (int s = 0; s < SETS; s += 15)
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_EXECUTE, seq, orders[b][s], 24'd50));
        seq++;
      end
    quiesce();
    check_counters();
  endtask

  // TOMB order, stale bound and CLEAR with sequences above bit 32
  task automatic limits_high();
    logic [47:0] seq;
    int          sets[$];

    // TOMB order in every bank, crossing bits 33 to 47, and with every high bit set
    tomb_order_episode(0, 48'h0002_0000_0000 - 48'd20, seq);
    tomb_order_episode(1, 48'h0004_0000_0000 - 48'd20, seq);
    tomb_order_episode(2, 48'h0040_0000_0000 - 48'd20, seq);
    tomb_order_episode(3, 48'h4000_0000_0000 - 48'd20, seq);
    tomb_order_episode(0, 48'h8000_0000_0000 - 48'd20, seq);

    // Bound R-1 with every bit but bit 46 set, then with bits 46 and 47
    stale_bound(48'hC000_0000_0000, seq);

    tomb_order_episode(0, 48'hFFFE_0000_0100, seq);
    tomb_order_episode(2, seq + 48'h0000_2000_0000, seq);

    // CLEAR behind parks, the last one on the set named last
    sets = {149, 151, 150};
    clear_behind_park(0, sets, seq, seq);
    sets = {150, 0, 255};
    clear_behind_park(0, sets, seq, seq);
    sets = {150};
    clear_behind_park(2, sets, seq, seq);
    sets = {150, 255};
    clear_behind_park(2, sets, seq, seq);
    sets = {255, 150};
    clear_behind_park(2, sets, seq, seq);
    sets = {247, 249, 248};
    clear_behind_park(1, sets, seq, seq);
    sets = {133, 0};
    clear_behind_park(3, sets, seq, seq);

    // Every set parks
    park_every_set(seq);
  endtask

  // ==========================================================================
  // Run: resets (design review R5)
  // ==========================================================================

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    msg_queue.delete();
    snap_queue.delete();
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic test_resets();
    logic [63:0] old_orders[$];
    logic [63:0] id;
    logic [31:0] unused;
    logic        lost;
    longint      messages_before;
    logic [47:0] seq;

    ready_mode = READY_LIGHT;
    feed.population = 200;

    // Core reset alone in traffic
    // A write whose W is still to come is held across the reset.
    send_feed(400);
    while (msg_queue.size() > 150)
      @(posedge clk);
    foreach (feed.live[k])
      old_orders.push_back(feed.live[k]);
    lost = 1'b1;
    fork
      axi_access(1'b1, REG_CONTROL, 32'd0, 4'hF, 0, 30, unused, lost);
    join_none
    cycles(30);
    core_reset_pulse(40);

    // Accesses right after the reset
    seq = 48'd70000;
    id  = old_orders[0];
    send(make_message(MSG_EXECUTE, seq, id, 24'd1));
    send(make_message(MSG_ADD, seq + 48'd1, id_in_bank(3), 24'd5));
    expect_reg(REG_ID, ID_VALUE, "ID read in the first cycle after core reset");
    quiesce();
    if (lost)
      fail("write held across the core reset was lost");
    check_status();
    check_counters();

    // AXI reset alone in traffic
    feed.seq = seq + 48'd2;
    feed.book.delete();
    feed.live.delete();
    feed.slot_of.delete();
    send_feed(500);
    while (msg_queue.size() > 300)
      @(posedge clk);
    fork
      begin
        logic [31:0] ignored;
        logic        cut;
        axi_access(1'b0, REG_STATUS, '0, '0, 0, 0, ignored, cut);
      end
    join_none
    cycles(3);
    messages_before = msg_handshakes;
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (24) @(negedge clk);
    s_axi_aresetn = 1'b1;
    if (msg_handshakes == messages_before)
      fail("no message accepted while only the AXI domain was in reset");
    fork
      write_reg(REG_CONTROL, 32'd0);
    join_none
    expect_reg(REG_ID, ID_VALUE, "ID read in the first cycle after AXI reset");
    quiesce();
    check_status();
    check_counters();

    // Both resets in traffic
    feed.book.delete();
    feed.live.delete();
    feed.slot_of.delete();
    feed.seq = feed.seq + 48'd1000;
    send_feed(200);
    while (msg_queue.size() > 100)
      @(posedge clk);
    @(negedge clk);
    msg_queue.delete();
    phase_checks  = 1'b0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (30) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (6) @(posedge clk);
    phase_checks = 1'b1;
    expect_reg(REG_ID, ID_VALUE, "ID after both resets");
    wait_state(STATE_NORMAL, 1000);
    quiesce();
    check_status();

    // COUNTER_CLEAR right after a core reset
    feed.book.delete();
    feed.live.delete();
    feed.slot_of.delete();
    send_feed(100);
    quiesce();
    core_reset_pulse(12);
    write_reg(REG_CONTROL, CONTROL_CLEAR);
    model.counter_clear();
    quiesce();
    send_feed(100);
    finish_run();
  endtask

  // ==========================================================================
  // Run: long event back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    record_t records[$];

    ready_mode  = READY_STRETCH;
    stall_watch = 1'b1;
    feed.population = 400;
    start_stray(1'b1);
    send_feed(700);
    wait_messages();
    stop_stray();
    quiesce();

    // A recovery episode under the same back-pressure
    stall_watch = 1'b0;
    join_command();
    feed.skip(10);
    send_feed(100);
    quiesce();
    feed.snapshot(records);
    send_record(records.pop_front());
    quiesce();
    model.mark_concurrent();
    while (records.size() > 1)
      send_record(records.pop_front());
    send_feed(200);
    while (snap_queue.size() != 0)
      @(posedge clk);
    send_record(records.pop_front());
    quiesce();
    finish_episode();
    send_feed(150);
    quiesce();

    // Banks granted in turn
    // Every bank holds more events than its merge FIFO while evt_ready is low.
    // evt_ready then alternates, so the output stalls between events, and the
    // first events must still come from the four banks in turn.
    ready_mode = READY_HOLD;
    for (int k = 0; k < 6; k++)
      for (int b = 0; b < BANKS; b++) begin
        feed.bank_only = b;
        send(feed.add(feed.fresh_id(), feed.random_order()));
      end
    feed.bank_only = -1;
    cycles(80);
    logging = 1'b1;
    evt_log.delete();
    ready_mode = READY_TOGGLE;
    quiesce();
    logging = 1'b0;
    if (evt_log.size() < 8)
      fail($sformatf("bench: %0d events after the stall, expected 24", evt_log.size()));
    else
      for (int k = 1; k < 8; k++)
        for (int j = (k > 3) ? k - 3 : 0; j < k; j++)
          if (bank_of(evt_log[k].ev.order_id) == bank_of(evt_log[j].ev.order_id))
            fail($sformatf("event %0d after the stall comes from bank %0d again after event %0d, while every bank waits",
                           k, bank_of(evt_log[k].ev.order_id), j));
    finish_run();
  endtask

  // ==========================================================================
  // Run: largest field values and the register map (design review R9)
  // ==========================================================================

  task automatic test_fields();
    logic [63:0] top_id;
    logic [63:0] ids[8];
    logic [47:0] seq;
    logic [31:0] unused;
    logic        lost;
    logic [11:0] unmapped[10] = '{12'h02C, 12'h030, 12'h03C, 12'h064, 12'h0FC, 12'h180, 12'h1FC,
                                 12'h200, 12'h800, 12'hFFC};

    ready_mode = READY_ALWAYS;

    // Register map after power-on
    expect_reg(REG_CONTROL, 32'd0, "CONTROL reads 0");
    check_status();
    check_counters();
    foreach (unmapped[k])
      expect_reg(unmapped[k], 32'd0, "unmapped address");
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_COUNTERS, 32'h1234_5678);
    write_reg(12'h030, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    check_status();
    check_counters();

    // Address bits [1:0] are ignored
    expect_reg(12'h001, ID_VALUE, "ID at 0x001");
    expect_reg(12'h003, ID_VALUE, "ID at 0x003");
    expect_reg(12'h00A, {25'd0, model.skipping, model.s_valid, model.r_valid, model.e_valid,
                         3'(model.spine_state)}, "STATUS at 0x00A");

    // JOIN without byte lane 0 is ignored
    write_reg(REG_CONTROL, CONTROL_JOIN, 4'b1110);
    cycles(20);
    check_status();

    // AW and W apart
    axi_access(1'b1, REG_CONTROL, 32'd0, 4'hF, 8, 0, unused, lost);
    if (lost)
      fail("write with W ahead of AW lost");
    axi_access(1'b1, REG_CONTROL, 32'd0, 4'hF, 0, 8, unused, lost);
    if (lost)
      fail("write with AW ahead of W lost");
    axi_random_ready = 1'b1;
    for (int k = 0; k < 8; k++)
      expect_reg(REG_ID, ID_VALUE, "ID with rready toggling");
    axi_random_ready = 1'b0;

    // Message path at full width
    top_id = 64'hFFFF_FFFF_FFFF_FFFF;
    ids[0] = unmix(64'hFFFF_FFFF_FFFF_FFFF);
    ids[1] = 64'd0;
    ids[2] = id_at(3, 255, 54'h0);
    ids[3] = id_at(3, 255, 54'h1);
    ids[4] = id_at(3, 255, 54'h2);
    ids[5] = id_at(3, 255, 54'h3);
    ids[6] = id_at(0, 0, 54'h3F_FFFF_FFFF_FFFF);
    ids[7] = unmix(64'h8000_0000_0000_0000);
    foreach (ids[k])
      feed.used[ids[k]] = 1;
    seq = 48'hFFFF_FFFF_F000;
    send(make_message(MSG_ADD, seq, top_id, 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_EXECUTE, seq, top_id, 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_ADD, seq, ids[0], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_CANCEL, seq, ids[0], 24'hFF_FFFE, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_CANCEL, seq, ids[0], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_ADD, seq, ids[1], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_ADD, seq, ids[1], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_DELETE, seq, ids[1], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_EXECUTE, seq, ids[7], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_ADD, seq, ids[6], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    send(make_message(MSG_REPLACE, seq, ids[6], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF, top_id));
    seq++;
    for (int k = 2; k < 6; k++) begin
      send(make_message(MSG_ADD, seq, ids[k], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
      seq++;
    end
    send(make_message(MSG_ADD, seq, ids[0], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    quiesce();
    check_status();

    // Framing error at full width
    send_record(make_record(SNAP_ORDER, 48'hFFFF_FFFF_FFFF, top_id - 64'd1, 24'hFF_FFFF, 1'b1, 15'h7FFF,
                            32'hFFFF_FFFF));
    quiesce();

    // Snapshot outcomes at full width
    join_command();
    send(make_message(MSG_EXECUTE, seq, ids[7], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    quiesce();

    // The stale START lies almost 2^47 before R - 1, near the far end of the
    // serial order
    send_record(make_record(SNAP_START, 48'h8000_0000_0000, top_id - 64'd2, 24'hFF_FFFF, 1'b1, 15'h7FFF,
                            32'hFFFF_FFFF));
    send_record(make_record(SNAP_END, 48'h8000_0000_0000, top_id - 64'd3, 24'hFF_FFFF, 1'b1, 15'h7FFF,
                            32'hFFFF_FFFF));
    quiesce();
    send_record(make_record(SNAP_START, seq - 48'd2, top_id - 64'd4, 24'hFF_FFFF, 1'b1, 15'h7FFF,
                            32'hFFFF_FFFF));
    send_record(make_record(SNAP_ORDER, 48'hFFFF_FFFF_FFFF, ids[1], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    send_record(make_record(SNAP_ORDER, 48'hFFFF_FFFF_FFFF, ids[1], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    send_record(make_record(SNAP_END, seq - 48'd2, top_id - 64'd5, 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    quiesce();
    finish_episode();
    check_status();

    // Pending store full at full width
    join_command();
    for (int k = 0; k < 256; k++) begin
      send(make_message(MSG_EXECUTE, seq, id_in_bank(3), 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
      seq++;
    end
    send(make_message(MSG_CANCEL, seq, ids[0], 24'hFF_FFFF, 1'b1, 15'h7FFF, 32'hFFFF_FFFF));
    seq++;
    quiesce();
    check_status();
    send_record(make_record(SNAP_START, 48'hFFFF_FFFF_FFF0, top_id - 64'd6, 24'hFF_FFFF, 1'b1, 15'h7FFF,
                            32'hFFFF_FFFF));
    send_record(make_record(SNAP_END, 48'hFFFF_FFFF_FFF0, top_id - 64'd7, 24'hFF_FFFF, 1'b1, 15'h7FFF,
                            32'hFFFF_FFFF));
    quiesce();
    finish_episode();
    check_status();
    check_counters();

    // COUNTER_CLEAR
    counter_clear();
    check_counters();
    send(make_message(MSG_EXECUTE, seq, ids[7], 24'd1));
    seq++;
    quiesce();
    write_reg(REG_CONTROL + 12'd3, CONTROL_CLEAR);
    model.counter_clear();
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: START against the recovery point
  // ==========================================================================

  // Events of one type and outcome in the event log
  function automatic int logged(logic [3:0] kind, logic [3:0] status);
    int found;
    found = 0;
    foreach (evt_log[k])
      if (evt_log[k].ev.kind == kind && evt_log[k].ev.status == status)
        found++;
    return found;
  endfunction

  // The count since the last read of that counter
  task automatic expect_counter(int index, longint want, string what);
    if (model.due(index) != want)
      fail($sformatf("bench: %s is %0d in the model, not %0d", what, model.due(index), want));
    expect_reg(REG_COUNTERS + 12'(4 * index), 32'(want), what);
    model.taken(index, model.due(index));
  endtask

  // A START waits in its input while the message that finds a gap is decided.
  // With evt_ready held low, the FRAMING event of a stray record cannot be
  // merged, so the snapshot input is passed over until the CLEAR has finished,
  // and the START is then decided ahead of the kept message.
  task automatic start_behind_gap(input int lead, inout logic [47:0] seq);
    logic [63:0] resting;
    logic [63:0] later;
    logic [47:0] gap_seq;
    logic [47:0] snapshot_seq;
    longint      gaps;

    resting      = id_in_bank(1);
    later        = id_in_bank(2);
    gap_seq      = seq + 48'd5;
    snapshot_seq = seq + 48'(lead);
    gaps         = model.count[COUNT_GAPS];

    // Output stalled, then a stray record and the START
    ready_mode = READY_HOLD;
    send(make_message(MSG_ADD, seq, resting, 24'd60, 1'b0, 15'd3, 32'd300));
    wait_sent();
    cycles(20);
    send_record(feed.stray_record(SNAP_ORDER));
    wait_sent();
    cycles(10);
    hold_records = 1'b1;
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    wait_sent();
    cycles(4);

    // Gap, decided while the START waits
    model.defer_gap = 1'b1;
    send(make_message(MSG_ADD, gap_seq, later, 24'd70, 1'b1, 15'd4, 32'd400));
    wait_sent();
    cycles(4);
    model.defer_gap = 1'b0;
    hold_records    = 1'b0;
    if (!model.held_valid)
      fail($sformatf("bench: message %0d did not find a gap", gap_seq));
    while (held_records.size() != 0)
      model.record(held_records.pop_front());
    model.recheck_held();
    ready_mode = READY_ALWAYS;
    quiesce();
    check_status();

    // The kept message opens a second gap when the START lies below it
    if (snapshot_seq + 48'd1 < gap_seq && model.count[COUNT_GAPS] != gaps + 2)
      fail("bench: START below the kept message did not give a second gap in the model");
    expect_counter(COUNT_GAPS, model.due(COUNT_GAPS), "CNT_GAPS after a START decided ahead of a kept message");
    if (model.spine_state == STATE_RECOVERING) begin
      send_record(make_record(SNAP_ORDER, '0, resting, 24'd60, 1'b0, 15'd3, 32'd300));
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      quiesce();
      snapshot_seq = model.r - 48'd1;
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    end
    send_record(make_record(SNAP_ORDER, '0, resting, 24'd60, 1'b0, 15'd3, 32'd300));
    if (snapshot_seq >= gap_seq)
      send_record(make_record(SNAP_ORDER, '0, later, 24'd70, 1'b1, 15'd4, 32'd400));
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    check_counters();

    // Both orders are in the book
    seq = model.e;
    send(make_message(MSG_EXECUTE, seq, resting, 24'd6));
    seq++;
    send(make_message(MSG_EXECUTE, seq, later, 24'd7));
    seq++;
    quiesce();
  endtask

  task automatic test_clear_stale_start();
    logic [63:0] ids[8];
    logic [23:0] shares[4];
    logic [47:0] seq;
    logic [1:0]  pick;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    foreach (ids[k])
      ids[k] = id_in_bank(k % BANKS);

    // Book up to message 5100
    seq = 48'd5000;
    for (int k = 0; k < 4; k++) begin
      shares[k] = 24'd1000;
      send(make_message(MSG_ADD, seq, ids[k], shares[k], 1'(k), 15'(k + 1), 32'(100 + k)));
      seq++;
    end
    while (seq <= 48'd5100) begin
      pick = seq[1:0];
      send(make_message(MSG_EXECUTE, seq, ids[pick], 24'(1 + pick)));
      shares[pick] = shares[pick] - 24'(1 + pick);
      seq++;
    end
    quiesce();
    check_status();

    // Join, then START S = 5050 ahead of the next message
    // R is E at the join, 5101, so a START below 5100 is stale.
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'd5101, "R after a join behind message 5100");
    evt_log.delete();
    send_record(make_record(SNAP_START, 48'd5050, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[0], shares[0]));
    send_record(make_record(SNAP_END, 48'd5050, feed.spare_id()));
    quiesce();
    check_status();
    if (logged(EVT_SNAPSHOT, STATUS_STALE) != 1)
      fail($sformatf("START 5050 after messages up to 5100: %0d STALE events, expected 1",
                     logged(EVT_SNAPSHOT, STATUS_STALE)));
    if (evt_log.size() != 1)
      fail($sformatf("START 5050 after messages up to 5100: %0d events, expected the STALE event alone",
                     evt_log.size()));
    expect_counter(COUNT_STALE, 1, "CNT_STALE after START 5050");

    // START at R-2 is stale, at R-1 it is taken
    send_record(make_record(SNAP_START, 48'd5099, feed.spare_id()));
    send_record(make_record(SNAP_END, 48'd5099, feed.spare_id()));
    quiesce();
    expect_counter(COUNT_STALE, 1, "CNT_STALE after START 5099, since its read after START 5050");
    send(make_message(MSG_EXECUTE, 48'd5101, ids[1], 24'd7));
    quiesce();
    send_record(make_record(SNAP_START, 48'd5100, feed.spare_id()));
    for (int k = 0; k < 4; k++)
      send_record(make_record(SNAP_ORDER, '0, ids[k], shares[k], 1'(k), 15'(k + 1), 32'(100 + k)));
    send_record(make_record(SNAP_END, 48'd5100, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    seq = 48'd5102;
    for (int k = 0; k < 4; k++) begin
      send(make_message(MSG_CANCEL, seq, ids[k], 24'd5));
      seq++;
    end
    quiesce();
    check_counters();

    // After a core reset, a START in NORMAL is skipped
    core_reset_pulse(12);
    wait_state(STATE_NORMAL, 1000);
    check_status();
    send_record(make_record(SNAP_START, 48'd7000, feed.spare_id()));
    send_record(make_record(SNAP_END, 48'd7000, feed.spare_id()));
    quiesce();
    check_status();

    // Join with E and R invalid: START S sets E = S+1
    join_command();
    check_status();
    send_record(make_record(SNAP_START, 48'd7000, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[5], 24'd40, 1'b1, 15'd5, 32'd500));
    send_record(make_record(SNAP_END, 48'd7000, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    expect_reg(REG_EXPECTED_LO, 32'd7001, "E after START 7000 with R invalid");

    // S covers 7000, 7001 is the next, 7003 opens a gap
    send(make_message(MSG_EXECUTE, 48'd7000, ids[5], 24'd1));
    send(make_message(MSG_EXECUTE, 48'd7001, ids[5], 24'd2));
    quiesce();
    check_status();
    expect_counter(COUNT_DUPLICATES, 1, "CNT_DUPLICATES after message 7000 behind START 7000");
    expect_counter(COUNT_GAPS, 0, "CNT_GAPS after message 7001 behind START 7000");
    send(make_message(MSG_EXECUTE, 48'd7003, ids[5], 24'd3));
    quiesce();
    check_status();
    expect_counter(COUNT_GAPS, 1, "CNT_GAPS after message 7003 behind message 7001");
    expect_reg(REG_RECOVERY_LO, 32'd7003, "R after the gap at 7003");
    send_record(make_record(SNAP_START, 48'd7002, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, ids[5], 24'd38, 1'b1, 15'd5, 32'd500));
    send_record(make_record(SNAP_END, 48'd7002, feed.spare_id()));
    quiesce();
    finish_episode();
    check_status();
    check_counters();

    // START decided ahead of the message that found a gap: below it, just
    // reaching it, and beyond it
    seq = 48'd7004;
    start_behind_gap(2, seq);
    start_behind_gap(4, seq);
    start_behind_gap(7, seq);
    logging = 1'b0;
    finish_run();
  endtask

  // ==========================================================================
  // Run: CLEARED event after core reset and CLEAR
  // ==========================================================================

  task automatic feed_forget();
    feed.book.delete();
    feed.live.delete();
    feed.slot_of.delete();
    foreach (feed.load[k])
      feed.load[k] = 0;
    feed.keep_tombs = 0;
  endtask

  // The CLEARED event is the first event after the reset, and the only one
  task automatic check_reset_log(string where);
    int cleared;
    cleared = logged(EVT_SNAPSHOT, STATUS_CLEARED);
    if (evt_log.size() == 0)
      fail($sformatf("no event after the core reset %s", where));
    else if (evt_log[0].ev.kind != EVT_SNAPSHOT || evt_log[0].ev.status != STATUS_CLEARED)
      fail($sformatf("first event after the core reset %s is %s, not CLEARED", where,
                     event_text(evt_log[0].ev)));
    if (cleared != 1)
      fail($sformatf("%0d CLEARED events after the core reset %s, expected 1", cleared, where));
  endtask

  // Core reset, with new work queued for the first cycle the inputs open
  task automatic reset_with_work(int length, int messages, string where);
    core_reset_pulse(length);
    evt_log.delete();
    feed_forget();
    feed.seq = feed.seq + 48'd100;
    send_feed(messages);
    send_record(feed.stray_record(SNAP_ORDER));
    quiesce();
    check_reset_log(where);
    check_status();
    check_counters();
  endtask

  task automatic test_reset_clear_event();
    logic [63:0] kept[4];
    logic [63:0] doomed;
    logic [47:0] seq;
    logic [47:0] lost;
    longint      first_cleared;
    longint      first_snap;

    logging = 1'b1;
    feed.population = 200;

    // Reset in NORMAL traffic
    ready_mode = READY_LIGHT;
    send_feed(300);
    while (msg_queue.size() > 120)
      @(posedge clk);
    reset_with_work(20, 40, "in NORMAL traffic");

    // Reset while the output is stalled, and held stalled after it
    ready_mode = READY_HOLD;
    send_feed(60);
    cycles(80);
    core_reset_pulse(12);
    evt_log.delete();
    feed_forget();
    feed.seq = feed.seq + 48'd100;
    send_feed(30);
    cycles(400);
    ready_mode = READY_ALWAYS;
    quiesce();
    check_reset_log("with evt_ready low");
    check_counters();

    // Reset in RECOVERING with parks, in LOADING and in REPLAY
    join_command();
    repeat (150)
      send(feed.next_message());
    quiesce();
    reset_with_work(12, 20, "in RECOVERING");
    join_command();
    send_feed(20);
    quiesce();
    send_record(make_record(SNAP_START, feed.seq - 48'd1, feed.spare_id()));
    for (int k = 0; k < 40; k++)
      send_record(make_record(SNAP_ORDER, '0, id_in_bank(k % BANKS), 24'd10));
    cycles(30);
    reset_with_work(12, 20, "in LOADING");
    join_command();
    for (int k = 0; k < 200; k++)
      send(make_message(MSG_EXECUTE, feed.seq + 48'(k), id_in_bank(0), 24'd1));
    feed.seq = feed.seq + 48'd200;
    quiesce();
    send_record(make_record(SNAP_START, feed.seq - 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_END, feed.seq - 48'd1, feed.spare_id()));
    wait_sent();
    wait_state(STATE_REPLAY, 200);
    reset_with_work(12, 20, "in REPLAY");

    // A second reset inside the sweep of the first
    core_reset_pulse(12);
    cycles(100);
    reset_with_work(12, 30, "inside the sweep of an earlier one");

    // A DELETE lost in a gap: the CLEARED event comes before the snapshot's events
    feed_forget();
    seq = model.e;
    foreach (kept[k]) begin
      kept[k] = id_in_bank(k);
      send(make_message(MSG_ADD, seq, kept[k], 24'd80, 1'(k), 15'(k), 32'(k)));
      seq++;
    end
    doomed = id_in_bank(2);
    send(make_message(MSG_ADD, seq, doomed, 24'd90, 1'b1, 15'd9, 32'd9));
    seq++;
    quiesce();
    lost = seq;
    seq++;
    evt_log.delete();
    send(make_message(MSG_EXECUTE, seq, kept[0], 24'd5));
    quiesce();
    send_record(make_record(SNAP_START, seq, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, kept[0], 24'd75, 1'b0, 15'd0, 32'd0));
    for (int k = 1; k < 4; k++)
      send_record(make_record(SNAP_ORDER, '0, kept[k], 24'd80, 1'(k), 15'(k), 32'(k)));
    send_record(make_record(SNAP_END, seq, feed.spare_id()));
    seq++;
    quiesce();
    finish_episode();
    first_cleared = -1;
    first_snap    = -1;
    foreach (evt_log[k]) begin
      if (first_cleared < 0 && evt_log[k].ev.kind == EVT_SNAPSHOT && evt_log[k].ev.status == STATUS_CLEARED)
        first_cleared = k;
      if (first_snap < 0 && evt_log[k].ev.kind == EVT_SNAP_ORDER)
        first_snap = k;
    end
    if (first_cleared < 0 || first_snap < 0 || first_cleared > first_snap)
      fail($sformatf("CLEARED event of the gap at %0d is event %0d, the first snapshot order event %0d",
                     lost, first_cleared, first_snap));
    send(make_message(MSG_EXECUTE, seq, doomed, 24'd1));
    seq++;
    send(make_message(MSG_EXECUTE, seq, kept[1], 24'd1));
    seq++;
    logging = 1'b0;
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset release and the first AXI4-Lite accesses
  // ==========================================================================

  // Both resets asserted, then each released at its own clk edge plus a
  // fraction of a period. A lag of -1 leaves that reset as it is.
  task automatic release_resets(real fraction, int core_lag, int axi_lag);
    logic [31:0] value;
    int          last;

    @(negedge clk);
    msg_queue.delete();
    snap_queue.delete();
    phase_checks = 1'b0;
    if (core_lag >= 0)
      rst_n = 1'b0;
    if (axi_lag >= 0)
      s_axi_aresetn = 1'b0;
    for (int k = 0; k < 14; k++) begin
      @(posedge clk);
      if (k >= 9 && core_lag >= 0 && axi_lag >= 0 && !axi_phase)
        fail("axi_phase low while both resets are asserted");
    end

    // Release
    last = (core_lag > axi_lag) ? core_lag : axi_lag;
    for (int k = 0; k <= last; k++) begin
      if (k > 0)
        @(posedge clk);
      #(period_ns * fraction);
      if (k == core_lag)
        rst_n = 1'b1;
      if (k == axi_lag)
        s_axi_aresetn = 1'b1;
    end

    // Accesses from the first cycle after the release
    fork
      begin
        repeat (8) @(posedge clk);
        phase_checks = 1'b1;
      end
    join_none
    expect_reg(REG_ID, ID_VALUE, $sformatf("ID read right after the release at %0.2f of a period", fraction));
    write_reg(REG_CONTROL, CONTROL_JOIN);
    model.join_request();
    read_reg(REG_COUNTERS + 12'(4 * COUNT_JOINS), value);
    if (value !== 32'(model.due(COUNT_JOINS)))
      fail($sformatf("CNT_JOINS after a join written right after the release: %0d, expected %0d", value,
                     model.due(COUNT_JOINS)));
    model.taken(COUNT_JOINS, model.due(COUNT_JOINS));
    wait_state(STATE_RECOVERING, 2000);
    quiesce();
    check_status();
    check_counters();
  endtask

  task automatic test_axi_reset_release();
    real fractions[5] = '{0.1, 0.3, 0.5, 0.7, 0.9};

    ready_mode = READY_ALWAYS;

    // Both released together
    foreach (fractions[k])
      release_resets(fractions[k], 0, 0);

    // One after the other
    release_resets(0.2, 0, 1);
    release_resets(0.6, 1, 0);
    release_resets(0.4, 0, 12);
    release_resets(0.8, 12, 0);

    // Each alone
    release_resets(0.3, -1, 0);
    release_resets(0.7, 0, -1);
    finish_run();
  endtask

  // ==========================================================================
  // Run: TOMB entries after END
  // ==========================================================================
  // In every bank, set 77 holds three LIVE orders and one removed at S+20 or
  // a little later in LOADING. An add in REPLAY takes that TOMB. Removals in
  // REPLAY leave FREE ways, live ones in set 77 and one replayed by the walk in
  // set 9. Set 200 keeps the LOADING rule. Parks covered by the walk keep every
  // bank in REPLAY meanwhile.
  task automatic test_replay_tomb();
    logic [63:0] main_live[BANKS][3];
    logic [63:0] main_tomb[BANKS];
    logic [63:0] newcomer[BANKS];
    logic [63:0] second[BANKS];
    logic [63:0] walked[BANKS][4];
    logic [63:0] unknown[BANKS];
    logic [63:0] loading[BANKS][5];
    logic [47:0] seq;
    logic [47:0] snapshot_seq;
    logic [31:0] value;
    int          filler;
    int          set;

    ready_mode = READY_ALWAYS;
    for (int b = 0; b < BANKS; b++) begin
      foreach (main_live[b][k])
        main_live[b][k] = id_in(b, 77);
      main_tomb[b] = id_in(b, 77);
      newcomer[b]  = id_in(b, 77);
      second[b]    = id_in(b, 77);
      foreach (walked[b][k])
        walked[b][k] = id_in(b, 9);
      unknown[b] = id_in(b, 9);
      foreach (loading[b][k])
        loading[b][k] = id_in(b, 200);
    end
    filler       = 0;
    snapshot_seq = 48'd900;

    // Join with E invalid, the first message sets R
    join_command();
    seq = 48'd1;
    for (int k = 0; k < 200; k++) begin
      set = 10 + k;
      if (set >= 77)
        set++;
      if (set >= 200)
        set++;
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_EXECUTE, seq, id_in(b, set), 24'd1));
        seq++;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        send(make_message(MSG_ADD, seq, main_live[b][k], 24'd50, 1'(k), 15'(10 + k), 32'(1000 + k)));
        seq++;
      end
      send(make_message(MSG_ADD, seq, main_tomb[b], 24'd60, 1'b1, 15'd13, 32'd1003));
      seq++;
      foreach (walked[b][k]) begin
        send(make_message(MSG_ADD, seq, walked[b][k], 24'd30, 1'b0, 15'(20 + k), 32'(2000 + k)));
        seq++;
      end
      send(make_message(MSG_EXECUTE, seq, unknown[b], 24'd4));
      seq++;
      for (int k = 0; k < 4; k++) begin
        send(make_message(MSG_ADD, seq, loading[b][k], 24'd40, 1'b1, 15'(30 + k), 32'(3000 + k)));
        seq++;
      end
    end
    // Fillers go to sets without parks, since an ADD outside NORMAL parks
    // behind its set's chain
    while (seq <= snapshot_seq) begin
      send(make_message(MSG_ADD, seq, id_in(0, 212 + filler % 44), 24'd5));
      filler++;
      seq++;
    end
    quiesce();

    // START
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++)
        send_record(make_record(SNAP_ORDER, '0, main_live[b][k], 24'd50, 1'(k), 15'(10 + k), 32'(1000 + k)));
      send_record(make_record(SNAP_ORDER, '0, main_tomb[b], 24'd60, 1'b1, 15'd13, 32'd1003));
    end
    quiesce();

    // LOADING: removals keep TOMBs, a TOMB above S is not taken
    while (seq < snapshot_seq + 48'd20) begin
      send(make_message(MSG_ADD, seq, id_in(0, 212 + filler % 44), 24'd5));
      filler++;
      seq++;
    end
    for (int b = 0; b < BANKS; b++) begin
      send(make_message(MSG_DELETE, seq, main_tomb[b], 24'd0));
      seq++;
      send(make_message(MSG_DELETE, seq, walked[b][3], 24'd0));
      seq++;
      send(make_message(MSG_CANCEL, seq, loading[b][3], 24'd40));
      seq++;
      send(make_message(MSG_ADD, seq, loading[b][4], 24'd45, 1'b0, 15'd34, 32'd3004));
      seq++;
    end
    while (seq < snapshot_seq + 48'd40) begin
      send(make_message(MSG_ADD, seq, id_in(0, 212 + filler % 44), 24'd5));
      filler++;
      seq++;
    end
    quiesce();
    check_status();

    // END, then adds and removals in REPLAY
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    wait_sent();
    wait_state(STATE_REPLAY, 200);
    for (int b = 0; b < BANKS; b++) begin
      send(make_message(MSG_ADD, seq, newcomer[b], 24'd40, 1'b1, 15'd17, 32'd1700));
      seq++;
      send(make_message(MSG_EXECUTE, seq, newcomer[b], 24'd5));
      seq++;
      send(make_message(MSG_CANCEL, seq, newcomer[b], 24'd35));
      seq++;
      send(make_message(MSG_ADD, seq, newcomer[b], 24'd41, 1'b0, 15'd18, 32'd1800));
      seq++;
      send(make_message(MSG_DELETE, seq, main_live[b][0], 24'd0));
      seq++;
      send(make_message(MSG_ADD, seq, second[b], 24'd42, 1'b1, 15'd19, 32'd1900));
      seq++;
      send(make_message(MSG_DELETE, seq, main_live[b][1], 24'd0));
      seq++;
      send(make_message(MSG_ADD, seq, main_live[b][1], 24'd43, 1'b0, 15'd20, 32'd2000));
      seq++;
    end
    quiesce(4);
    read_reg(REG_BANK_STATUS, value);
    for (int b = 0; b < BANKS; b++)
      if (value[8 * b +: 3] != 3'(STATE_REPLAY))
        fail($sformatf("bench: bank %0d left REPLAY (BANK_STATUS %08h) before its adds were checked", b, value));
    finish_episode();
    check_status();
    check_counters();

    // NORMAL: the replayed removal left a FREE way, the TOMB of LOADING is taken
    for (int b = 0; b < BANKS; b++) begin
      send(make_message(MSG_ADD, seq, walked[b][3], 24'd31, 1'b1, 15'd23, 32'd2003));
      seq++;
      send(make_message(MSG_ADD, seq, loading[b][4], 24'd46, 1'b1, 15'd35, 32'd3005));
      seq++;
    end
    for (int b = 0; b < BANKS; b++) begin
      foreach (main_live[b][k]) begin
        send(make_message(MSG_EXECUTE, seq, main_live[b][k], 24'd1));
        seq++;
      end
      send(make_message(MSG_EXECUTE, seq, newcomer[b], 24'd1));
      seq++;
      send(make_message(MSG_EXECUTE, seq, second[b], 24'd1));
      seq++;
      send(make_message(MSG_EXECUTE, seq, main_tomb[b], 24'd1));
      seq++;
      foreach (walked[b][k]) begin
        send(make_message(MSG_CANCEL, seq, walked[b][k], 24'd2));
        seq++;
      end
      foreach (loading[b][k]) begin
        send(make_message(MSG_CANCEL, seq, loading[b][k], 24'd2));
        seq++;
      end
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: walk timing in REPLAY
  // ==========================================================================

  // A message queued at a falling edge is offered from the next rising edge
  // and accepted at the one after, given msg_ready
  task automatic send_at(message_t m, longint accept_edge);
    while (edge_count < accept_edge - 1)
      @(negedge clk);
    send(m);
  endtask

  task automatic test_replay_timing();
    logic [47:0] seq;
    logic [47:0] snapshot_seq;

    ready_mode = READY_ALWAYS;
    seq = 48'd30000;

    // Walk alone
    // One park in each of sets 7 to 14 of every other group. A chain of one
    // operation is followed by the next one in its group 7 cycles later: the
    // pop at t+2, then the scan, the pick, the head read and its register.
    // Each empty group passed costs one cycle more, so 8 is the mean allowed.
    begin
      bit     is_parked[logic [63:0]];
      longint first_edge[BANKS];
      longint last_edge[BANKS];
      int     count[BANKS];
      int     set;
      int     bank;

      join_command();
      snapshot_seq = seq - 48'd1;
      for (int k = 0; k < 64; k++) begin
        set = 32 * (k / 8) + 7 + k % 8;
        for (int b = 0; b < BANKS; b++) begin
          logic [63:0] id;
          id = id_in(b, set);
          is_parked[id] = 1;
          send(make_message(MSG_EXECUTE, seq, id, 24'd1));
          seq++;
        end
      end
      quiesce();
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      quiesce();
      evt_log.delete();
      logging = 1'b1;
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      quiesce();
      finish_episode();
      logging = 1'b0;

      foreach (count[b])
        count[b] = 0;
      foreach (evt_log[k]) begin
        if (!is_parked.exists(evt_log[k].ev.order_id))
          continue;
        bank = bank_of(evt_log[k].ev.order_id);
        if (count[bank] == 0)
          first_edge[bank] = evt_log[k].edge_index;
        last_edge[bank] = evt_log[k].edge_index;
        count[bank]++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (count[b] != 64) begin
          fail($sformatf("walk alone, bank %0d: %0d walked events, expected 64", b, count[b]));
          continue;
        end
        note($sformatf("walk alone, bank %0d: 64 chains in %0d cycles", b, last_edge[b] - first_edge[b]));
        if (last_edge[b] - first_edge[b] > 8 * 63)
          fail($sformatf("walk alone, bank %0d: 64 chains of one operation took %0d cycles, more than 8 a chain",
                         b, last_edge[b] - first_edge[b]));
      end
    end

    // Walk under a live backlog
    // Twelve parks on set 3, then END and at once 60 adds on other sets of
    // the same bank, which keep its request FIFO full. Live and walk
    // operations take turns: the walk's next operation is ready about five
    // cycles after its last one, so at most three live events come between
    // two walked ones. Before the first, the scan and the prefetch allow four.
    for (int b = 0; b < BANKS; b++) begin
      bit is_chained[logic [63:0]];
      int live_run;
      int first_run;
      int worst_run;
      int walked;

      join_command();
      snapshot_seq = seq - 48'd1;
      for (int k = 0; k < 12; k++) begin
        logic [63:0] id;
        id = id_in(b, 3);
        is_chained[id] = 1;
        send(make_message(MSG_EXECUTE, seq, id, 24'd2));
        seq++;
      end
      quiesce();
      send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
      quiesce();
      model.mark_concurrent();
      evt_log.delete();
      logging = 1'b1;
      send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
      while (snap_queue.size() != 0)
        @(posedge clk);
      for (int k = 0; k < 60; k++) begin
        send(make_message(MSG_ADD, seq, id_in(b, 4 + 4 * k), 24'd10, 1'b1, 15'(k), 32'(500 + k)));
        seq++;
      end
      quiesce();
      finish_episode();
      logging = 1'b0;

      live_run  = 0;
      first_run = -1;
      worst_run = 0;
      walked    = 0;
      foreach (evt_log[k]) begin
        if (bank_of(evt_log[k].ev.order_id) != b || evt_log[k].ev.kind == EVT_SNAPSHOT)
          continue;
        if (is_chained.exists(evt_log[k].ev.order_id)) begin
          if (walked == 0)
            first_run = live_run;
          else if (live_run > worst_run)
            worst_run = live_run;
          live_run = 0;
          walked++;
        end else if (walked < 12) begin
          live_run++;
        end
      end
      note($sformatf("walk under load, bank %0d: %0d live events before the first walked one, at most %0d between",
                     b, first_run, worst_run));
      if (walked != 12)
        fail($sformatf("walk under load, bank %0d: %0d walked events, expected 12", b, walked));
      else if (first_run > 4 || worst_run > 3)
        fail($sformatf("walk under load, bank %0d: live and walk operations did not take turns (%0d live events before the first walked one, %0d between two)",
                       b, first_run, worst_run));
    end

    // Execute right behind the walk operation that empties the last chain
    // Each bank parks one operation on a set of its own group, so that the
    // banks' walk operations issue in different cycles. A first pass finds
    // when each walked event leaves after END. In the second pass an execute
    // on an absent order of the same set is offered so that it reaches the
    // bank in the cycle after the walk operation issues and issues two cycles
    // after it. The bank must not leave REPLAY while that execute could still
    // park, so it parks and is walked: its ORPHAN event carries no side,
    // instrument or price. A live one in NORMAL would carry the message's.
    begin
      int exit_sets[2][BANKS] = '{'{12, 61, 99, 133}, '{150, 183, 230, 7}};
      longint after_end[BANKS];

      for (int round = 0; round < 2; round++)
        for (int pass = 0; pass < 2; pass++) begin
          logic [63:0] head[BANKS];
          logic [63:0] behind[BANKS];
          longint      target[BANKS];
          longint      end_edge;
          int          order[BANKS];
          int          swap;

          join_command();
          snapshot_seq = seq - 48'd1;
          for (int b = 0; b < BANKS; b++) begin
            head[b]   = id_in(b, exit_sets[round][b]);
            behind[b] = id_in(b, exit_sets[round][b]);
            send(make_message(MSG_EXECUTE, seq, head[b], 24'd1));
            seq++;
          end
          quiesce();
          send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
          quiesce();
          evt_log.delete();
          msg_log.delete();
          snap_log.delete();
          logging = 1'b1;
          send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
          while (snap_log.size() == 0)
            @(posedge clk);
          end_edge = snap_log[0].edge_index;

          // An operation that issues at once leaves 10 edges after it is
          // accepted, so one accepted 8 edges before the walked event issues
          // two cycles behind the walk operation
          if (pass == 1) begin
            for (int b = 0; b < BANKS; b++) begin
              target[b] = end_edge + after_end[b] - 8;
              order[b]  = b;
            end
            for (int i = 0; i < BANKS; i++)
              for (int j = i + 1; j < BANKS; j++)
                if (target[order[j]] < target[order[i]]) begin
                  swap     = order[i];
                  order[i] = order[j];
                  order[j] = swap;
                end
            for (int i = 0; i < BANKS; i++) begin
              send_at(make_message(MSG_EXECUTE, seq, behind[order[i]], 24'd3, 1'b1, 15'd21, 32'd2100),
                      target[order[i]]);
              seq++;
            end
          end
          quiesce();
          finish_episode();
          logging = 1'b0;

          for (int b = 0; b < BANKS; b++) begin
            if (pass == 0) begin
              after_end[b] = -1;
              foreach (evt_log[k])
                if (evt_log[k].ev.order_id == head[b])
                  after_end[b] = evt_log[k].edge_index - end_edge;
              if (after_end[b] < 0)
                abort_run($sformatf("walk exit, bank %0d: no walked event", b));
            end else begin
              longint taken;
              longint head_edge;
              longint behind_edge;
              taken = -1;
              foreach (msg_log[k])
                if (msg_log[k].message.order_id == behind[b])
                  taken = msg_log[k].edge_index;
              if (taken != target[b])
                fail($sformatf("bench: walk exit, bank %0d: execute accepted at edge %0d, planned %0d", b, taken,
                               target[b]));

              // Parked behind the walk operation, the execute is walked after a
              // turn of the scan. Ahead of it, it would follow in the same chain.
              head_edge   = -1;
              behind_edge = -1;
              foreach (evt_log[k]) begin
                if (evt_log[k].ev.order_id == head[b])
                  head_edge = evt_log[k].edge_index;
                if (evt_log[k].ev.order_id == behind[b])
                  behind_edge = evt_log[k].edge_index;
              end
              if (behind_edge - head_edge < 16)
                fail($sformatf("walk exit, bank %0d: the execute's event left %0d cycles after the walked one, not after a turn of the scan",
                               b, behind_edge - head_edge));
            end
          end
        end
    end
    finish_run();
  endtask

  // ==========================================================================
  // Clear-on-read helpers
  // ==========================================================================

  // Counter n in register order: the spine's nine, then eight for each bank
  function automatic logic [11:0] counter_address(int n);
    if (n < SPINE_COUNTERS)
      return REG_COUNTERS + 12'(4 * n);
    return REG_BANK_COUNTERS + 12'(32 * ((n - SPINE_COUNTERS) / 8) + 4 * ((n - SPINE_COUNTERS) % 8));
  endfunction

  // A read of an idle unit returns exactly the increments since the last read
  function automatic void check_read(int n, logic [31:0] value, string what);
    if (value !== 32'(model.due(n)))
      fail($sformatf("%s: counter at %03h read %0d, expected %0d", what, counter_address(n), value,
                     32'(model.due(n))));
    model.taken(n, model.due(n));
  endfunction

  // What a read at edge read_edge and the next read return, for a count
  // held_count of an idle counter, a COUNTER_CLEAR acting at edge clear_edge
  // (-1 for none) and one increment taken at edge increment_edge
  function automatic void predict(input longint read_edge, input longint clear_edge, input longint increment_edge,
                                  input longint held_count, output longint first, output longint second);
    first  = (read_edge < clear_edge) ? held_count : 0;
    first += (increment_edge < read_edge && (read_edge < clear_edge || increment_edge > clear_edge)) ? 1 : 0;
    second = (increment_edge >= read_edge && increment_edge > clear_edge) ? 1 : 0;
  endfunction

  // One scheduled read, taken at the first axi_clk edge that can take it
  task automatic read_now(input logic [11:0] address, output logic [31:0] value);
    int ticket;
    ticket = plan_read(address, edge_count + 2);
    wait_read(ticket);
    value = read_value[ticket];
  endtask

  task automatic axi_reset_pulse(int length);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (length) @(negedge clk);
    s_axi_aresetn = 1'b1;
    axi_released  = edge_count;
  endtask

  // Every counter made nonzero: a full set, a duplicate add and an orphan in
  // each bank, dropped messages, a join, a gap, a stale snapshot, and an
  // episode with a full pending store in each bank
  task automatic fill_counters(inout logic [47:0] seq);
    logic [63:0] first;
    logic [63:0] live;
    logic [63:0] held[BANKS];
    logic [47:0] recovery;
    logic [47:0] snapshot_seq;

    // NORMAL
    for (int b = 0; b < BANKS; b++) begin
      first = id_in(b, 20 + b);
      send(make_message(MSG_ADD, seq, first, 24'd50));
      seq++;
      for (int k = 0; k < 4; k++) begin
        send(make_message(MSG_ADD, seq, id_in(b, 20 + b), 24'd50));
        seq++;
      end
      send(make_message(MSG_ADD, seq, first, 24'd50));
      seq++;
      send(make_message(MSG_EXECUTE, seq, id_in_bank(b), 24'd1));
      seq++;
    end
    send(make_message(MSG_ADD, seq - 48'd3, feed.spare_id(), 24'd1));
    send(make_message(4'd9, seq, feed.spare_id(), 24'd1));
    seq++;
    send_record(feed.stray_record(SNAP_ORDER));
    quiesce();

    // Join, a gap in RECOVERING, a stale snapshot
    join_command();
    seq      = seq + 48'd10;
    recovery = seq;
    live     = id_in_bank(0);
    send(make_message(MSG_ADD, seq, live, 24'd5));
    seq++;
    quiesce();
    send_record(make_record(SNAP_START, recovery - 48'd5, feed.spare_id()));
    send_record(make_record(SNAP_END, recovery - 48'd5, feed.spare_id()));
    quiesce();

    // Each pending store filled, then a snapshot that covers the first 255
    // parks and holds the order of the 256th
    for (int k = 0; k < 255; k++)
      for (int b = 0; b < BANKS; b++) begin
        send(make_message(MSG_EXECUTE, seq, id_in_bank(b), 24'd1));
        seq++;
      end
    snapshot_seq = seq - 48'd1;
    for (int b = 0; b < BANKS; b++) begin
      held[b] = id_in_bank(b);
      send(make_message(MSG_EXECUTE, seq, held[b], 24'd5));
      seq++;
    end
    for (int b = 0; b < BANKS; b++) begin
      send(make_message(MSG_EXECUTE, seq, id_in_bank(b), 24'd1));
      seq++;
    end
    quiesce();
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    for (int b = 0; b < BANKS; b++)
      send_record(make_record(SNAP_ORDER, '0, held[b], 24'd20));
    send_record(make_record(SNAP_ORDER, '0, live, 24'd5));
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
  endtask

  // ==========================================================================
  // Run: clear on read, register by register
  // ==========================================================================

  task automatic test_read_clear();
    logic [47:0] seq;
    logic [11:0] others[$];
    logic [11:0] aliases[11] = '{12'h066, 12'h0C0, 12'h0FF, 12'h240, 12'h300, 12'h440, 12'h500, 12'h840,
                                 12'h900, 12'hC40, 12'hFFC};
    logic [31:0] value;
    int          applied;

    ready_mode = READY_ALWAYS;
    seq = 48'd2000;
    fill_counters(seq);
    check_status();

    // Writes to every counter, then reads of every other address below 0x200
    for (int n = 0; n < COUNTERS; n++)
      write_reg(counter_address(n), 32'hFFFF_FFFF);
    for (int address = 0; address < 'h200; address += 4)
      if (address < 'h040 || (address >= 'h064 && address < 'h100) || address >= 'h180)
        others.push_back(12'(address));
    foreach (aliases[k])
      others.push_back(aliases[k]);
    schedule_ports(1'b1);
    foreach (others[k]) begin
      read_now(others[k], value);
      if (others[k][11:2] == REG_ID[11:2] && value !== ID_VALUE)
        fail($sformatf("ID read %08h", value));
      else if ((others[k] >= 12'h02C || others[k][11:2] == REG_CONTROL[11:2]) && value !== 32'd0)
        fail($sformatf("address %03h read %08h, expected 0", others[k], value));
    end

    // Every counter read twice: its count since power-on, then 0
    for (int n = 0; n < COUNTERS; n++)
      if (model.due(n) == 0)
        fail($sformatf("bench: counter at %03h is 0 before its first read", counter_address(n)));
    for (int pass = 0; pass < 2; pass++)
      for (int n = 0; n < COUNTERS; n++) begin
        read_now(counter_address(n), value);
        check_read(n, value, (pass == 0) ? "first read, after other reads and writes" : "second read");
      end

    // Address bits [1:0] are ignored by the clear as well
    applied = SPINE_COUNTERS + 8 * 2 + COUNT_APPLIED;
    for (int k = 0; k < 3; k++) begin
      send(make_message(MSG_ADD, seq, id_in_bank(2), 24'd9));
      seq++;
    end
    quiesce();
    read_now(REG_COUNTERS + 12'd3, value);
    check_read(COUNT_MESSAGES, value, "read at 0x043");
    read_now(REG_COUNTERS, value);
    check_read(COUNT_MESSAGES, value, "read at 0x040 after 0x043");
    read_now(counter_address(applied) + 12'd2, value);
    check_read(applied, value, "read at byte 2 of a bank counter");
    read_now(counter_address(applied), value);
    check_read(applied, value, "read of a bank counter after its byte 2");
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: an increment in the read cycle
  // ==========================================================================

  // One increment of counter n at offsets around a read at edge A, from an
  // event handshake or from an ADD to one bank. The read returns it when the
  // counter takes it before the read cycle, else the next read does. The
  // ports do not show how long after its source the counter takes it, so at
  // every offset the two reads must add up to 1, and one delay must explain
  // all of them.
  task automatic increment_sweep(input int n, input int bank, input logic by_event, input int first,
                                 input int last, inout logic [47:0] seq);
    logic [31:0] value;
    logic [31:0] later;
    longint      at;
    longint      returned;
    longint      left;
    int          ticket;
    int          guard;
    logic [1:0]  outcomes;
    logic [15:0] latencies;
    string       seen;

    read_now(counter_address(n), value);
    check_read(n, value, "read ahead of the sweep");
    outcomes  = '0;
    latencies = '1;
    seen      = "";
    for (int offset = first; offset <= last; offset++) begin
      if (by_event) begin
        ready_mode   = READY_PULSE;
        evt_pulse_at = -1;
        send(make_message(MSG_ADD, seq, id_in_bank(bank), 24'd10));
        seq++;
        guard = 0;
        while (!evt_valid && guard < 200) begin
          @(posedge clk);
          guard++;
        end
        cycles(4);
      end
      at = axi_edge_from(edge_count + 30);
      if (by_event)
        evt_pulse_at = at + offset;
      else begin
        msg_from = at + offset;
        send(make_message(MSG_ADD, seq, id_in_bank(bank), 24'd10));
        seq++;
      end
      ticket = plan_read(counter_address(n), at);
      wait_read(ticket);
      while (edge_count <= at + offset + 1)
        @(posedge clk);
      if (read_ar_edge[ticket] != at || (by_event ? evt_last_edge : msg_last_edge) != at + offset)
        fail($sformatf("bench: AR at edge %0d and increment source at %0d, planned %0d and %0d", read_ar_edge[ticket],
                       by_event ? evt_last_edge : msg_last_edge, at, at + offset));
      ready_mode   = READY_ALWAYS;
      msg_from     = 0;
      evt_pulse_at = -1;
      quiesce(30);

      value = read_value[ticket];
      model.taken(n, value);
      read_now(counter_address(n), later);
      model.taken(n, model.due(n));
      seen = {seen, $sformatf(" (%0d: %0d %0d)", offset, value, later)};
      if (value + later != 1)
        fail($sformatf("counter at %03h, %s %0d core cycles from the AR edge: reads %0d and %0d, expected 1 in all",
                       counter_address(n), by_event ? "event handshake" : "message handshake", offset, value, later));
      outcomes[value[0]] = 1'b1;
      for (int latency = 0; latency < 16; latency++) begin
        predict(at, -1, at + offset + latency, 0, returned, left);
        if (value !== 32'(returned) || later !== 32'(left))
          latencies[latency] = 1'b0;
      end
    end
    if (outcomes != 2'b11)
      fail($sformatf("bench: counter at %03h: offsets %0d to %0d do not reach both sides of the read cycle",
                     counter_address(n), first, last));
    if (latencies == 0)
      fail($sformatf("counter at %03h: no one delay from the increment's source explains the reads (offset: first and next read)%s",
                     counter_address(n), seen));
    else
      note($sformatf("counter at %03h: reads explained by increment delays %b", counter_address(n), latencies));
  endtask

  task automatic test_read_increment();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    seq = 48'd3000;
    schedule_ports(1'b1);
    for (int sweep = 0; sweep < 3; sweep++)
      case (sweep)
        0:       increment_sweep(COUNT_EVENTS, 0, 1'b1, -8, 3, seq);
        1:       increment_sweep(COUNT_MESSAGES, 3, 1'b0, -8, 3, seq);
        default: increment_sweep(SPINE_COUNTERS + 8 + COUNT_APPLIED, 1, 1'b0, -16, 3, seq);
      endcase
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: COUNTER_CLEAR near a read
  // ==========================================================================

  task automatic test_read_counter_clear();
    logic [47:0] seq;
    logic [31:0] value;
    logic [31:0] later;
    longint      at;
    longint      written;
    longint      held_count;
    longint      first;
    longint      second;
    int          settle;
    int          ticket;
    int          write_ticket;
    int          guard;
    int          offsets[7] = '{-4, -2, 0, 2, 4, 6, 8};
    int          read_offsets[4] = '{0, 2, 4, 8};
    logic [15:0] latencies;
    string       seen;

    ready_mode = READY_ALWAYS;
    seq = 48'd4000;
    schedule_ports(1'b1);

    // Edge at which a write offered at an axi_clk edge is performed
    at = axi_edge_from(edge_count + 8);
    write_ticket = plan_write(REG_CONTROL, 32'd0, at);
    wait_write(write_ticket);
    settle = int'(write_edge[write_ticket] - at);
    note($sformatf("a write offered at an axi_clk edge is performed %0d core cycles later", settle));

    // Idle counter: a read at the edge at which bvalid rises or at the next
    // axi_clk edge returns the count before the clear, a later one 0
    foreach (offsets[k]) begin
      for (int j = 0; j < 3; j++) begin
        send(make_message(MSG_ADD, seq, id_in_bank(j), 24'd10));
        seq++;
      end
      quiesce(20);
      held_count       = model.due(COUNT_MESSAGES);
      at           = axi_edge_from(edge_count + 20);
      written      = at + settle;
      write_ticket = plan_write(REG_CONTROL, CONTROL_CLEAR, at);
      ticket       = plan_read(counter_address(COUNT_MESSAGES), written + offsets[k]);
      wait_write(write_ticket);
      wait_read(ticket);
      if (write_edge[write_ticket] != written || read_ar_edge[ticket] != written + offsets[k])
        fail($sformatf("bench: write performed at edge %0d and AR at %0d, planned %0d and %0d",
                       write_edge[write_ticket], read_ar_edge[ticket], written, written + offsets[k]));
      first = (offsets[k] < 3) ? held_count : 0;
      if (read_value[ticket] !== 32'(first))
        fail($sformatf("CNT_MESSAGES read %0d core cycles from the rise of bvalid of a COUNTER_CLEAR: %0d, expected %0d",
                       offsets[k], read_value[ticket], first));
      model.counter_clear();
      cycles(10);
      read_now(counter_address(COUNT_MESSAGES), value);
      check_read(COUNT_MESSAGES, value, "read after a COUNTER_CLEAR");
    end

    // One event around the clear. Each outcome depends on the edge at which
    // the counter takes the increment, which follows the event handshake by a
    // delay that the ports do not show, so every read must be explained by
    // the same delay.
    latencies = '1;
    seen = "";
    foreach (read_offsets[r])
      for (int offset = -6; offset <= 6; offset++) begin
        for (int j = 0; j < 2; j++) begin
          send(make_message(MSG_ADD, seq, id_in_bank(j), 24'd10));
          seq++;
        end
        quiesce(20);
        held_count       = model.due(COUNT_EVENTS);
        ready_mode   = READY_PULSE;
        evt_pulse_at = -1;
        send(make_message(MSG_ADD, seq, id_in_bank(3), 24'd10));
        seq++;
        guard = 0;
        while (!evt_valid && guard < 200) begin
          @(posedge clk);
          guard++;
        end
        at           = axi_edge_from(edge_count + 24);
        written      = at + settle;
        evt_pulse_at = written + offset;
        write_ticket = plan_write(REG_CONTROL, CONTROL_CLEAR, at);
        ticket       = plan_read(counter_address(COUNT_EVENTS), written + read_offsets[r]);
        wait_write(write_ticket);
        wait_read(ticket);
        while (edge_count <= written + offset + 1)
          @(posedge clk);
        if (evt_last_edge != written + offset || read_ar_edge[ticket] != written + read_offsets[r])
          fail($sformatf("bench: event at edge %0d and AR at %0d, planned %0d and %0d", evt_last_edge,
                         read_ar_edge[ticket], written + offset, written + read_offsets[r]));
        ready_mode   = READY_ALWAYS;
        evt_pulse_at = -1;
        quiesce(30);
        value = read_value[ticket];
        read_now(counter_address(COUNT_EVENTS), later);
        model.counter_clear();
        seen = {seen, $sformatf(" (%0d %0d: %0d %0d)", read_offsets[r], offset, value, later)};
        for (int latency = 0; latency < 16; latency++) begin
          predict(written + read_offsets[r], written + 3, written + offset + latency, held_count, first, second);
          if (value !== 32'(first) || later !== 32'(second))
            latencies[latency] = 1'b0;
        end
      end
    if (latencies == 0)
      fail($sformatf("CNT_EVENTS around a COUNTER_CLEAR: no one delay from the event to its increment explains the reads (read edge and event edge from the rise of bvalid: first and next read)%s",
                     seen));
    else
      note($sformatf("CNT_EVENTS around a COUNTER_CLEAR: reads explained by increment delays %b", latencies));

    // A write with JOIN and COUNTER_CLEAR: CNT_JOINS reads its count before,
    // at the next axi_clk edge, and 0 after
    schedule_ports(1'b0);
    join_command();
    schedule_ports(1'b1);
    held_count       = model.due(COUNT_JOINS);
    at           = axi_edge_from(edge_count + 8);
    written      = at + settle;
    write_ticket = plan_write(REG_CONTROL, CONTROL_JOIN | CONTROL_CLEAR, at);
    ticket       = plan_read(counter_address(COUNT_JOINS), written + 2);
    void'(plan_read(counter_address(COUNT_JOINS), written + 3));
    wait_write(write_ticket);
    model.join_request();
    model.counter_clear();
    feed.cleared();
    wait_read(ticket + 1);
    if (read_value[ticket] !== 32'(held_count))
      fail($sformatf("CNT_JOINS read at the next axi_clk edge after a write of JOIN and COUNTER_CLEAR: %0d, expected %0d",
                     read_value[ticket], held_count));
    check_read(COUNT_JOINS, read_value[ticket + 1], "CNT_JOINS after a write of JOIN and COUNTER_CLEAR");
    schedule_ports(1'b0);
    wait_state(STATE_RECOVERING);
    finish_run();
  endtask

  // ==========================================================================
  // Run: two reads of one counter back to back
  // ==========================================================================

  // Reads of counter n, each AR offered from the edge after the one before,
  // the first one at edge at; the reads after the first must each return
  // every_four increments, and the log must show a steady stream of events
  // with one every step cycles around them
  task automatic back_to_back(input int n, input int reads, input longint at, input int every_four,
                              input int step);
    int     first;
    longint window;
    int     found;
    logic   steady;

    first = plan_read(counter_address(n), at);
    for (int k = 1; k < reads; k++)
      void'(plan_read(counter_address(n), at + 1));
    wait_read(first + reads - 1);
    for (int k = 1; k < reads; k++)
      if (read_ar_edge[first + k] != read_ar_edge[first + k - 1] + 4)
        fail($sformatf("AR of a read back to back taken %0d core cycles after the one before, expected 4",
                       read_ar_edge[first + k] - read_ar_edge[first + k - 1]));

    // Events steady from 20 cycles before the first read to the last one
    steady = 1'b1;
    if (step > 0) begin
      found = 0;
      window = read_ar_edge[first] - 20;
      foreach (evt_log[k])
        if (evt_log[k].edge_index >= window && evt_log[k].edge_index <= read_ar_edge[first + reads - 1]) begin
          if ((evt_log[k].edge_index - window) % step != 0)
            steady = 1'b0;
          found++;
        end
      if (found != (read_ar_edge[first + reads - 1] - window) / step + 1)
        steady = 1'b0;
      if (!steady)
        fail($sformatf("bench: %0d events around the reads back to back, not one every %0d cycles", found, step));
    end

    model.taken(n, read_value[first]);
    for (int k = 1; k < reads; k++) begin
      if (steady && every_four >= 0 && read_value[first + k] !== 32'(every_four))
        fail($sformatf("read %0d of counter at %03h back to back: %0d, expected the %0d increments since the one before",
                       k, counter_address(n), read_value[first + k], every_four));
      model.taken(n, read_value[first + k]);
    end
  endtask

  task automatic test_read_back_to_back();
    logic [47:0] seq;
    int          applied;

    ready_mode = READY_ALWAYS;
    seq = 48'd6000;
    applied = SPINE_COUNTERS + 8 * 2 + COUNT_APPLIED;
    schedule_ports(1'b1);

    // Idle: the count, then 0, with the second AR at the earliest edge
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        send(make_message(MSG_ADD, seq, id_in_bank(2), 24'd10));
        seq++;
      end
      quiesce(20);
      back_to_back((k == 0) ? COUNT_MESSAGES : applied, 2, axi_edge_from(edge_count + 10), 0, 0);
      check_read((k == 0) ? COUNT_MESSAGES : applied, 32'd0, "count left after two reads of an idle counter");
    end

    // An event in every cycle, from a backlog built up with evt_ready low
    logging = 1'b1;
    evt_log.delete();
    feed.seq = seq;
    ready_mode = READY_HOLD;
    repeat (160)
      send(feed.add(feed.fresh_id(), feed.random_order()));
    cycles(120);
    ready_mode = READY_ALWAYS;
    back_to_back(COUNT_EVENTS, 8, axi_edge_from(edge_count + 24), 4, 1);
    wait_messages();
    quiesce();

    // One bank retiring an operation every two cycles
    evt_log.delete();
    feed.bank_only = 1;
    repeat (100)
      send(feed.add(feed.fresh_id(), feed.random_order()));
    feed.bank_only = -1;
    cycles(60);
    back_to_back(SPINE_COUNTERS + 8 + COUNT_APPLIED, 6, axi_edge_from(edge_count + 4), 2, 2);
    wait_messages();
    quiesce();
    logging = 1'b0;
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: R handshake delayed
  // ==========================================================================

  task automatic test_read_delayed_r();
    logic [47:0] seq;
    logic [31:0] value;
    longint      at;
    longint      held_count;
    int          first;
    int          n;

    ready_mode = READY_ALWAYS;
    seq = 48'd7000;
    schedule_ports(1'b1);
    for (int k = 0; k < 3; k++) begin
      n = (k == 0) ? COUNT_MESSAGES : (k == 1) ? COUNT_EVENTS : SPINE_COUNTERS + 8 * 3 + COUNT_APPLIED;
      read_now(counter_address(n), value);
      check_read(n, value, "read ahead of a delayed R");
      for (int j = 0; j < 3; j++) begin
        send(make_message(MSG_ADD, seq, id_in_bank(3), 24'd10));
        seq++;
      end
      quiesce(20);
      held_count = model.due(n);

      // R held for 30 axi_clk cycles while five more ADDs are counted, and a
      // second read waits behind it
      at    = axi_edge_from(edge_count + 10);
      first = plan_read(counter_address(n), at, at + 60);
      void'(plan_read(counter_address(n), at + 1));
      while (edge_count <= at)
        @(posedge clk);
      for (int j = 0; j < 5; j++) begin
        send(make_message(MSG_ADD, seq, id_in_bank(3), 24'd10));
        seq++;
      end
      wait_read(first + 1);
      if (read_r_edge[first] != at + 60 || read_ar_edge[first + 1] != at + 62)
        fail($sformatf("R taken at edge %0d and the next AR at %0d, expected %0d and %0d (AR at %0d)",
                       read_r_edge[first], read_ar_edge[first + 1], at + 60, at + 62, at));
      if (read_value[first] !== 32'(held_count))
        fail($sformatf("counter at %03h read with R delayed by 30 axi_clk cycles: %0d, expected its count at the AR, %0d",
                       counter_address(n), read_value[first], held_count));
      model.taken(n, held_count);
      check_read(n, read_value[first + 1], "read behind one with a delayed R");
      quiesce(20);
    end
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: AXI reset alone between AR and R
  // ==========================================================================

  task automatic test_read_axi_reset();
    logic [47:0] seq;
    logic [31:0] value;
    longint      at;
    longint      held_count;
    longint      messages_before;
    int          first;
    int          during;
    int          n;
    int          ticket;

    ready_mode = READY_ALWAYS;
    seq = 48'd8000;
    schedule_ports(1'b1);
    read_now(counter_address(COUNT_MESSAGES), value);
    check_read(COUNT_MESSAGES, value, "read ahead of an AXI reset");

    // First at an idle unit that counts four ADDs during the reset, then in
    // traffic with a read of CNT_DUPLICATES in flight, which the feed leaves alone
    for (int mid = 0; mid < 2; mid++) begin
      for (int j = 0; j < 3; j++) begin
        send(make_message(MSG_ADD, seq, id_in_bank(j), 24'd10));
        seq++;
      end
      if (mid == 1) begin
        send(make_message(MSG_ADD, seq - 48'd2, feed.spare_id(), 24'd10));
        send(make_message(MSG_ADD, seq - 48'd1, feed.spare_id(), 24'd10));
      end
      quiesce(20);
      during = (mid == 0) ? COUNT_MESSAGES : COUNT_DUPLICATES;
      if (mid == 1) begin
        feed_forget();
        feed.seq   = seq;
        ready_mode = READY_LIGHT;
        send_feed(500);
        while (msg_queue.size() > 350)
          @(posedge clk);
        ticket = plan_read(counter_address(COUNT_MESSAGES), edge_count + 2);
        wait_read(ticket);
        model.taken(COUNT_MESSAGES, read_value[ticket]);
      end

      held_count = model.due(during);
      at     = axi_edge_from(edge_count + 10);
      first  = plan_read(counter_address(during), at, 64'h7FFF_FFFF_FFFF);
      void'(plan_read(counter_address(during), at + 1));
      while (read_ar_next <= first)
        @(posedge clk);
      cycles(6);
      messages_before = msg_in_axi_reset;
      fork
        axi_reset_pulse(24);
      join_none
      while (axi_reset_age <= AXI_RESET_SETTLE)
        @(posedge clk);
      if (mid == 0)
        for (int j = 0; j < 4; j++) begin
          send(make_message(MSG_ADD, seq, id_in_bank(j), 24'd10));
          seq++;
        end
      while (!s_axi_aresetn)
        @(posedge clk);
      if (msg_in_axi_reset == messages_before)
        fail("no message accepted while only the AXI domain was in reset");
      wait_read(first + 1);
      if (read_ar_edge[first + 1] != arready_rise || arready_rise < axi_released)
        fail($sformatf("first AR after the AXI reset released at edge %0d taken at edge %0d, arready rose at %0d",
                       axi_released, read_ar_edge[first + 1], arready_rise));
      model.taken(during, held_count);
      check_read(during, read_value[first + 1], "read after an AXI reset dropped the one before");

      // In traffic, more reads, and the rest at an idle unit
      if (mid == 1) begin
        for (int k = 0; k < 12; k++) begin
          n = (k % 3 == 0) ? COUNT_MESSAGES : (k % 3 == 1) ? COUNT_EVENTS : SPINE_COUNTERS + 8 * (k % 4);
          ticket = plan_read(counter_address(n), edge_count + 2);
          wait_read(ticket);
          model.taken(n, read_value[ticket]);
          cycles(rng.below(20));
        end
        wait_messages();
      end
      quiesce();
    end
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: core reset alone during a read
  // ==========================================================================

  task automatic test_read_core_reset();
    logic [47:0] seq;
    logic [31:0] value;
    longint      at;
    longint      held_count;
    longint      released;
    int          first;
    int          ticket;
    int          n;

    ready_mode = READY_ALWAYS;
    seq = 48'd9000;
    schedule_ports(1'b1);
    read_now(counter_address(COUNT_MESSAGES), value);
    check_read(COUNT_MESSAGES, value, "read ahead of a core reset");

    // Idle: R taken while the core is in reset, and a read of CNT_EVENTS at
    // the first edge that takes AR after it
    for (int j = 0; j < 3; j++) begin
      send(make_message(MSG_ADD, seq, id_in_bank(j), 24'd10));
      seq++;
    end
    quiesce(20);
    held_count = model.due(COUNT_MESSAGES);
    at     = axi_edge_from(edge_count + 10);
    first  = plan_read(counter_address(COUNT_MESSAGES), at, at + 24);
    void'(plan_read(counter_address(COUNT_EVENTS), at + 1));
    while (edge_count < at + 4)
      @(posedge clk);
    core_reset_pulse(24);
    released = edge_count;
    wait_read(first + 1);
    if (read_value[first] !== 32'(held_count))
      fail($sformatf("read taken before a core reset returned %0d, expected %0d", read_value[first], held_count));
    if (read_r_edge[first] != at + 24 || read_r_edge[first] >= released)
      fail($sformatf("bench: R at edge %0d, planned %0d inside the core reset released at %0d", read_r_edge[first],
                     at + 24, released));
    if (read_ar_edge[first + 1] != arready_rise || arready_rise < released)
      fail($sformatf("first AR after the core reset released at edge %0d taken at edge %0d, arready rose at %0d",
                     released, read_ar_edge[first + 1], arready_rise));
    check_read(COUNT_EVENTS, read_value[first + 1], "CNT_EVENTS at the first AR after a core reset");
    quiesce();
    read_now(counter_address(COUNT_EVENTS), value);
    check_read(COUNT_EVENTS, value, "CNT_EVENTS once the CLEARED event of the core reset has left");
    read_now(counter_address(COUNT_MESSAGES), value);
    check_read(COUNT_MESSAGES, value, "CNT_MESSAGES after a core reset");

    // In traffic, with a read of CNT_DUPLICATES in flight whose R is taken
    // after the reset, and the next read behind it
    seq = 48'd9500;
    send(make_message(MSG_ADD, seq, id_in_bank(1), 24'd10));
    seq++;
    send(make_message(MSG_ADD, seq - 48'd1, feed.spare_id(), 24'd10));
    send(make_message(MSG_ADD, seq - 48'd1, feed.spare_id(), 24'd10));
    quiesce(20);
    held_count = model.due(COUNT_DUPLICATES);
    feed_forget();
    feed.seq   = seq;
    ready_mode = READY_LIGHT;
    send_feed(500);
    while (msg_queue.size() > 350)
      @(posedge clk);
    ticket = plan_read(counter_address(COUNT_EVENTS), edge_count + 2);
    first  = plan_read(counter_address(COUNT_DUPLICATES), edge_count + 2, 64'h7FFF_FFFF_FFFF);
    while (read_ar_next <= first)
      @(posedge clk);
    cycles(4);
    core_reset_pulse(20);
    read_r_from[first] = edge_count + 30;
    void'(plan_read(counter_address(COUNT_MESSAGES), edge_count + 2));
    wait_read(first + 1);
    if (read_value[first] !== 32'(held_count))
      fail($sformatf("read in traffic taken before a core reset and returned after it: %0d, expected %0d",
                     read_value[first], held_count));
    check_read(COUNT_MESSAGES, read_value[first + 1], "CNT_MESSAGES read behind it, before the sweep has ended");

    // New traffic with reads in it, then the rest at an idle unit
    quiesce();
    feed_forget();
    feed.seq = 48'd20000;
    send_feed(200);
    for (int k = 0; k < 10; k++) begin
      n = (k % 2 == 0) ? COUNT_EVENTS : SPINE_COUNTERS + 8 * (k % 4) + COUNT_APPLIED;
      ticket = plan_read(counter_address(n), edge_count + 2);
      wait_read(ticket);
      model.taken(n, read_value[ticket]);
      cycles(rng.below(16));
    end
    wait_messages();
    quiesce();
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: successive reads in traffic add up to the count
  // ==========================================================================

  logic sum_reader_on   = 1'b0;
  logic sum_reader_busy = 1'b0;
  int   sum_reads       = 0;

  // Bursts of one to three random counter reads, each AR at the earliest
  // edge, some with R delayed
  task automatic sum_reader();
    int counters[3];
    int tickets[3];
    int burst;
    sum_reader_busy = 1'b1;
    while (sum_reader_on) begin
      burst = rng.range(1, 3);
      for (int k = 0; k < burst; k++) begin
        counters[k] = rng.below(COUNTERS);
        tickets[k]  = plan_read(counter_address(counters[k]), edge_count + 2,
                                rng.chance(30) ? edge_count + 4 * k + 2 * rng.range(2, 12) : 0);
      end
      wait_read(tickets[burst - 1]);
      for (int k = 0; k < burst; k++)
        model.taken(counters[k], read_value[tickets[k]]);
      sum_reads += burst;
      cycles(rng.below(12));
    end
    sum_reader_busy = 1'b0;
  endtask

  task automatic sum_reads_on(logic on);
    if (on) begin
      schedule_ports(1'b1);
      sum_reader_on = 1'b1;
      fork
        sum_reader();
      join_none
    end else begin
      sum_reader_on = 1'b0;
      wait (!sum_reader_busy);
      schedule_ports(1'b0);
    end
  endtask

  task automatic test_read_sum();
    record_t records[$];

    feed.population = 300;
    ready_mode      = READY_LIGHT;

    // NORMAL
    sum_reads_on(1'b1);
    send_feed(800);
    wait_messages();
    sum_reads_on(1'b0);

    // A recovery episode, reads going on through the parks and the walk
    join_command();
    sum_reads_on(1'b1);
    feed.skip(20);
    send_feed(250);
    quiesce();
    feed.snapshot(records);
    foreach (records[k])
      send_record(records[k]);
    wait_sent();
    cycles(300);
    sum_reads_on(1'b0);
    finish_episode();

    // NORMAL again
    sum_reads_on(1'b1);
    send_feed(800);
    wait_messages();
    sum_reads_on(1'b0);
    note($sformatf("%0d counter reads in traffic", sum_reads));
    finish_run();
  endtask

  // ==========================================================================
  // Run: resets racing a read (design review E1)
  // ==========================================================================

  // rst_n is held low for length cycles, and s_axi_aresetn falls ahead cycles
  // before rst_n rises, which is in a cycle with axi_phase at parity, so the
  // divider is forced while the AXI4-Lite domain can still take AR. The
  // racing reader works through every counter meanwhile. Once the CLEARED
  // event of the core reset has left, every counter reads 0 and CNT_EVENTS 1.
  task automatic reset_race(input int length, input int ahead, input int axi_length, input logic parity,
                            input logic compliant, inout logic [47:0] seq);
    logic [31:0] value;
    int          fall;
    int          last;

    send(make_message(MSG_ADD, seq, id_in_bank(length % BANKS), 24'd10));
    seq++;
    quiesce(20);
    race_compliant = compliant;
    race_ports(1'b1);
    cycles(8);

    // Both resets
    @(negedge clk);
    while (axi_phase != (parity ^ 1'(length % 2)))
      @(negedge clk);
    phase_checks = 1'b0;
    msg_queue.delete();
    snap_queue.delete();
    rst_n = 1'b0;
    fall = length - ahead;
    last = fall + axi_length;
    for (int k = 1; k <= last; k++) begin
      @(negedge clk);
      if (k == fall) begin
        s_axi_aresetn = 1'b0;
        if (compliant)
          s_axi_arvalid = 1'b0;
      end
      if (k == length) begin
        if (axi_phase != parity)
          fail("bench: rst_n released at the wrong parity of axi_clk");
        rst_n = 1'b1;
      end
      if (k == last)
        s_axi_aresetn = 1'b1;
    end

    // Reads go on after the AXI4-Lite domain leaves reset, then every counter
    // once the sweep has ended
    cycles(30);
    race_ports(1'b0);
    phase_checks = 1'b1;
    quiesce();
    for (int n = 0; n < COUNTERS; n++) begin
      read_now(counter_address(n), value);
      if (value !== ((n == COUNT_EVENTS) ? 32'd1 : 32'd0))
        fail($sformatf("counter at %03h after rst_n held %0d cycles and s_axi_aresetn falling %0d before its release: read %0d",
                       counter_address(n), length, ahead, value));
      model.taken(n, model.due(n));
    end
  endtask

  // s_axi_aresetn alone falls offset cycles after an AR handshake of the
  // racing reader, which keeps arvalid high, at a unit whose counters hold
  // counts. A read taken once the divider's reset is asserted returns its
  // count and leaves it, and reads of every counter afterwards show which
  // reads cleared.
  task automatic axi_reset_race(input int offset, inout logic [47:0] seq);
    logic [31:0] value;

    for (int b = 0; b < BANKS; b++) begin
      send(make_message(MSG_ADD, seq, id_in_bank(b), 24'd10));
      seq++;
    end
    quiesce(20);
    race_compliant = 1'b0;
    race_next      = 0;
    race_ports(1'b1);
    while (!race_pending)
      @(posedge clk);
    repeat (offset + 1)
      @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (12)
      @(negedge clk);
    s_axi_aresetn = 1'b1;
    cycles(30);
    race_ports(1'b0);
    quiesce(20);
    for (int n = 0; n < COUNTERS; n++) begin
      read_now(counter_address(n), value);
      check_read(n, value, $sformatf("read after s_axi_aresetn fell %0d cycles after a racing AR", offset));
    end
  endtask

  task automatic test_read_reset_race();
    logic [47:0] seq;
    int          round;

    ready_mode = READY_ALWAYS;
    seq = 48'd13000;
    race_counters.delete();
    for (int n = 0; n < COUNTERS; n++)
      race_counters.push_back((n * 7) % COUNTERS);
    schedule_ports(1'b1);

    // A reader that keeps arvalid high, every length, offset and parity
    round = 0;
    for (int length = 8; length <= 12; length++)
      for (int ahead = 0; ahead <= 2; ahead++)
        for (int parity = 0; parity < 2; parity++) begin
          reset_race(length, ahead, 10 + round % 3, 1'(parity), 1'b0, seq);
          round++;
        end
    if (race_tight == 0)
      fail("bench: no AR taken one clk cycle after the axi_clk edge before it");
    note($sformatf("%0d racing reads, %0d at forced edges, %0d R dropped", race_reads, race_tight, race_dropped));

    // A compliant reader
    for (int ahead = 0; ahead <= 2; ahead++)
      for (int parity = 0; parity < 2; parity++) begin
        reset_race(8 + (2 * ahead + parity) % 5, ahead, 10, 1'(parity), 1'b1, seq);
        round++;
      end

    // s_axi_aresetn alone under a pending AR, reading the counters that hold counts
    race_counters.delete();
    race_counters.push_back(COUNT_MESSAGES);
    race_counters.push_back(COUNT_EVENTS);
    for (int b = 0; b < BANKS; b++)
      race_counters.push_back(SPINE_COUNTERS + 8 * b + COUNT_APPLIED);
    race_kept = 0;
    for (int offset = 0; offset < 4; offset++)
      axi_reset_race(offset, seq);
    if (race_kept == 0)
      fail("bench: no read taken while the divider's reset was asserted");
    note($sformatf("%0d reads taken while the divider's reset was asserted", race_kept));
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: AXI reset after a counter's AR (design review E4)
  // ==========================================================================

  // The AR handshake of a counter is taken at edge A, and rready is held low
  // until edge A + hold. s_axi_aresetn falls offset cycles after A. The R
  // handshake returns the count at A when A + hold comes before the fall, and
  // never comes otherwise, because rvalid is low from the fall on. Either way
  // the counter restarted at A, so the first read after the reset returns
  // only the ADDs counted after A.
  task automatic test_read_axi_reset_sweep();
    logic [47:0] seq;
    longint      at;
    longint      fall;
    longint      held_count;
    int          ticket;
    int          next;
    int          hold;
    int          n;
    logic [1:0]  outcomes;
    string       lost;

    ready_mode = READY_ALWAYS;
    seq = 48'd15000;
    outcomes = '0;
    schedule_ports(1'b1);
    for (int round = 0; round < 2; round++) begin
      hold = (round == 0) ? 4 : 16;
      lost = "";
      for (int offset = 0; offset <= 8; offset++) begin
        n = (offset % 3 == 0) ? COUNT_MESSAGES :
            (offset % 3 == 1) ? COUNT_EVENTS : SPINE_COUNTERS + 8 * (offset % BANKS) + COUNT_APPLIED;
        for (int j = 0; j < 2; j++) begin
          send(make_message(MSG_ADD, seq, id_in_bank(offset % BANKS), 24'd10));
          seq++;
        end
        quiesce(20);
        held_count = model.due(n);

        // AR at A, s_axi_aresetn falling after edge A + offset, ADDs after A
        at     = axi_edge_from(edge_count + 10);
        ticket = plan_read(counter_address(n), at, at + hold);
        fall   = at + offset;
        while (edge_count != fall + 1)
          @(negedge clk);
        if (read_ar_edge[ticket] != at)
          fail($sformatf("bench: AR taken at edge %0d, planned %0d", read_ar_edge[ticket], at));
        s_axi_aresetn = 1'b0;
        for (int j = 0; j < 3; j++) begin
          send(make_message(MSG_ADD, seq, id_in_bank((offset + 1) % BANKS), 24'd10));
          seq++;
        end
        repeat (14)
          @(negedge clk);
        s_axi_aresetn = 1'b1;
        axi_released  = edge_count;
        while (model.outstanding != 0)
          @(posedge clk);
        cycles(4);

        // The first read after the reset
        next = plan_read(counter_address(n), edge_count + 2);
        wait_read(next);
        if (read_ar_edge[next] != arready_rise || arready_rise < axi_released)
          fail($sformatf("first AR after the AXI reset released at edge %0d taken at edge %0d, arready rose at %0d",
                         axi_released, read_ar_edge[next], arready_rise));
        if (read_lost[ticket]) begin
          lost = {lost, $sformatf(" %0d", offset)};
          if (at + hold <= fall)
            fail($sformatf("R planned %0d cycles before s_axi_aresetn fell did not come", fall - at - hold));
        end else if (at + hold > fall) begin
          fail($sformatf("R taken %0d cycles after s_axi_aresetn fell", read_r_edge[ticket] - fall));
        end else begin
          if (read_value[ticket] !== 32'(held_count))
            fail($sformatf("counter at %03h, R taken %0d cycles after s_axi_aresetn fell: %0d, expected its count at the AR, %0d",
                           counter_address(n), read_r_edge[ticket] - fall, read_value[ticket], held_count));
          if (read_r_edge[ticket] != at + hold)
            fail($sformatf("bench: R taken at edge %0d, planned %0d", read_r_edge[ticket], at + hold));
        end
        outcomes[read_lost[ticket]] = 1'b1;
        model.taken(n, held_count);
        quiesce(20);
        check_read(n, read_value[next], $sformatf("read after s_axi_aresetn fell %0d cycles after the AR before", offset));
      end
      note($sformatf("R at A+%0d lost for offsets%s", hold, lost));
    end
    if (outcomes != 2'b11)
      fail("bench: the offsets do not give both a returned and a lost R");
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: counter reads taken after s_axi_aresetn falls
  // ==========================================================================

  // s_axi_aresetn is driven at a falling clk edge, so the next rising edge is
  // the first after the fall. An axi_clk edge is the 1st, 3rd or 5th clk edge
  // after a fall in a core cycle with axi_phase high, and the 2nd, 4th or 6th
  // after a fall with axi_phase low. Each round therefore places the fall
  // against the axi_clk edge chosen for its AR.

  // The master's reset clamp lowers arvalid at every clk edge while
  // s_axi_aresetn is low. This reader drives AR again at every falling edge,
  // so arvalid is high at the chosen axi_clk edge.
  logic         fall_on      = 1'b0;
  logic         fall_offer   = 1'b0;
  logic [11:0]  fall_address = '0;
  longint       fall_ar_edge = -1;
  longint       fall_r_edge  = -1;

  always @(posedge clk) begin : fall_monitor
    if (fall_on && axi_phase) begin
      if (s_axi_rvalid && s_axi_rready) begin
        if (fall_ar_edge < 0 || fall_r_edge >= 0)
          fail("R response without a read");
        fall_r_edge = edge_count;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        fall_ar_edge = edge_count;
        fall_offer   = 1'b0;
      end
    end
  end

  always @(negedge clk) begin : fall_driver
    if (fall_on) begin
      s_axi_arvalid = fall_offer;
      s_axi_araddr  = fall_address;
      s_axi_rready  = 1'b1;
    end
  end

  // Counter n is read with AR offered only at the axi_clk edge that is the
  // offset-th clk edge after s_axi_aresetn falls, and ADDs follow the read.
  // A read taken then never presents R, since rvalid is low from the fall
  // until the AXI4-Lite domain has been reset. Whether it cleared shows in the
  // first read after the AXI reset.
  task automatic read_after_fall(input int offset, input int n, inout logic [47:0] seq,
                                 inout int taken, inout int cleared);
    longint      held;
    longint      due_before;
    longint      at;
    logic [31:0] value;

    // Counts at an idle unit
    for (int j = 0; j < 2; j++) begin
      send(make_message(MSG_ADD, seq, id_in_bank((offset + j) % BANKS), 24'd10));
      seq++;
    end
    quiesce(20);
    held = model.due(n);

    // Fall after edge at - offset, AR offered from the falling edge after at - 2
    at           = axi_edge_from(edge_count + 10);
    fall_address = counter_address(n);
    fall_ar_edge = -1;
    fall_r_edge  = -1;
    fall_offer   = 1'b0;
    @(negedge clk);
    schedule_on = 1'b0;
    fall_on     = 1'b1;
    do begin
      @(negedge clk);
      if (edge_count == at - 1)
        fall_offer = 1'b1;
      if (edge_count == at - offset + 1) begin
        if (axi_phase != 1'(offset % 2))
          fail("bench: s_axi_aresetn falls at the wrong axi_clk phase");
        s_axi_aresetn = 1'b0;
      end
    end while (edge_count < at);
    @(negedge clk);
    fall_offer = 1'b0;
    if (fall_ar_edge >= 0 && fall_ar_edge != at)
      fail($sformatf("bench: AR taken at edge %0d, offered for %0d", fall_ar_edge, at));
    if (fall_ar_edge < 0 && offset <= 4)
      fail($sformatf("AR of the counter at %03h not taken at clk edge %0d after s_axi_aresetn fell",
                     counter_address(n), offset));

    // ADDs in the AXI reset, counted after the read
    for (int j = 0; j < 3; j++) begin
      send(make_message(MSG_ADD, seq, id_in_bank((offset + j) % BANKS), 24'd10));
      seq++;
    end
    repeat (14) @(negedge clk);
    s_axi_aresetn = 1'b1;
    axi_released  = edge_count;

    // No R for a taken read
    if (fall_ar_edge >= 0) begin
      if (fall_r_edge >= 0)
        fail($sformatf("R of the AR at clk edge %0d after s_axi_aresetn fell taken %0d cycles after the AR",
                       offset, fall_r_edge - fall_ar_edge));
      due_before = model.due(n);
      model.taken_at_fall(n, held, offset);
      taken++;
      if (model.due(n) != due_before)
        cleared++;
    end
    @(negedge clk);
    fall_on     = 1'b0;
    schedule_on = 1'b1;

    // The first read after the AXI reset
    quiesce(20);
    read_now(counter_address(n), value);
    check_read(n, value, $sformatf("first read after a read at clk edge %0d after s_axi_aresetn fell", offset));
  endtask

  task automatic test_read_axi_reset_fall();
    logic [47:0] seq;
    int          n;
    int          taken;
    int          cleared;

    ready_mode = READY_ALWAYS;
    seq = 48'd17000;
    schedule_ports(1'b1);
    for (int offset = 1; offset <= 6; offset++) begin
      taken   = 0;
      cleared = 0;
      for (int k = 0; k < 3; k++) begin
        n = (k == 0) ? COUNT_MESSAGES :
            (k == 1) ? COUNT_EVENTS : SPINE_COUNTERS + 8 * (offset % BANKS) + COUNT_APPLIED;
        read_after_fall(offset, n, seq, taken, cleared);
      end
      note($sformatf("AR at clk edge %0d after the fall: %0d of 3 taken, %0d cleared", offset, taken, cleared));
    end
    schedule_ports(1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Outcomes of one order
  // ==========================================================================

  // The events of one order in the log, in arrival order, against the
  // outcomes given by want(), which are then cleared
  typedef struct packed {
    logic [3:0]  kind;
    logic [3:0]  status;
    logic [31:0] price;
    logic [23:0] shares;
  } outcome_t;

  outcome_t wanted[$];

  function automatic void want(logic [3:0] kind, logic [3:0] status, logic [31:0] price, logic [23:0] shares);
    outcome_t outcome;
    outcome.kind   = kind;
    outcome.status = status;
    outcome.price  = price;
    outcome.shares = shares;
    wanted.push_back(outcome);
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    return $sformatf("type %0d status %0d price %0d shares %0d", outcome.kind, outcome.status, outcome.price,
                     outcome.shares);
  endfunction

  function automatic void check_order(logic [63:0] id, string name);
    outcome_t seen[$];
    outcome_t outcome;
    foreach (evt_log[k])
      if (evt_log[k].ev.order_id == id && evt_log[k].ev.kind != EVT_SNAPSHOT) begin
        outcome.kind   = evt_log[k].ev.kind;
        outcome.status = evt_log[k].ev.status;
        outcome.price  = evt_log[k].ev.price;
        outcome.shares = evt_log[k].ev.shares;
        seen.push_back(outcome);
      end
    for (int k = 0; k < seen.size() || k < wanted.size(); k++) begin
      if (k >= seen.size())
        fail($sformatf("order %s: event %0d missing, expected %s", name, k + 1, outcome_text(wanted[k])));
      else if (k >= wanted.size())
        fail($sformatf("order %s: event %0d not expected, seen %s", name, k + 1, outcome_text(seen[k])));
      else if (seen[k] != wanted[k])
        fail($sformatf("order %s: event %0d expected %s, seen %s", name, k + 1, outcome_text(wanted[k]),
                       outcome_text(seen[k])));
    end
    wanted.delete();
  endfunction

  // Events of messages in the log
  function automatic int operation_events();
    int found;
    found = 0;
    foreach (evt_log[k])
      if (evt_log[k].ev.kind >= EVT_ADD && evt_log[k].ev.kind <= EVT_DELETE)
        found++;
    return found;
  endfunction

  // Wait for the expected events like quiesce, but go on without them, so
  // that the later checks of a run still report
  task automatic settle();
    int guard;
    wait_sent();
    guard = 0;
    while (model.outstanding != 0 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    cycles(40);
  endtask

  // STATUS of an idle spine with E, R and S valid, and EPISODE
  task automatic expect_settled(int state, logic [31:0] episode, string where);
    expect_reg(REG_STATUS, 32'h38 | 32'(state), $sformatf("STATUS %s", where));
    expect_reg(REG_EPISODE, episode, $sformatf("EPISODE %s", where));
  endtask

  // ==========================================================================
  // Run: sequence numbers across the wrap
  // ==========================================================================

  // Order k of the run is added at seq 2^48 - 20 + k
  function automatic string added_name(int k);
    if (k < 20)
      return $sformatf("added at seq 2^48-%0d", 20 - k);
    return $sformatf("added at seq %0d", k - 20);
  endfunction

  // S lies 21 messages below the wrap, and the ADDs after it run across the
  // wrap to seq 12. None of them is covered, the EXECUTE of the snapshot order
  // at 13 applies, and copies of the last messages before the wrap are
  // duplicates afterwards.
  task automatic test_seq_wrap();
    logic [63:0] order_a;
    logic [63:0] added[33];
    logic [47:0] snapshot_seq;
    logic [47:0] seq;

    ready_mode   = READY_ALWAYS;
    logging      = 1'b1;
    order_a      = id_in_bank(0);
    snapshot_seq = 48'hFFFF_FFFF_FFEB;
    foreach (added[k])
      added[k] = id_in_bank(k % BANKS);

    // Join with E invalid, snapshot of order A
    join_command();
    send_record(make_record(SNAP_START, snapshot_seq, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_a, 24'd100, 1'b1, 15'd40, 32'd4000));
    send_record(make_record(SNAP_END, snapshot_seq, feed.spare_id()));
    quiesce();
    finish_episode();
    evt_log.delete();

    // ADDs up to the wrap, E wraps to 0
    seq = snapshot_seq + 48'd1;
    for (int k = 0; k < 20; k++) begin
      send(make_message(MSG_ADD, seq, added[k], 24'(10 + k), 1'(k), 15'(k), 32'(500 + k)));
      seq++;
    end
    settle();
    expect_reg(REG_EXPECTED_LO, 32'd0, "EXPECTED_LO at the wrap");
    expect_reg(REG_EXPECTED_HI, 32'd0, "EXPECTED_HI at the wrap");

    // ADDs from 0 to 12, EXECUTE of A at 13
    for (int k = 20; k < 33; k++) begin
      send(make_message(MSG_ADD, seq, added[k], 24'(10 + k), 1'(k), 15'(k), 32'(500 + k)));
      seq++;
    end
    if (seq != 48'd13)
      fail($sformatf("bench: EXECUTE at seq %0d, not 13", seq));
    send(make_message(MSG_EXECUTE, seq, order_a, 24'd30, 1'b0, 15'd0, 32'd0));
    seq++;
    settle();
    foreach (added[k]) begin
      want(EVT_ADD, STATUS_OK, 32'(500 + k), 24'(10 + k));
      check_order(added[k], added_name(k));
    end
    want(EVT_EXECUTE, STATUS_OK, 32'd4000, 24'd30);
    check_order(order_a, "A");
    expect_settled(STATE_NORMAL, 32'd0, "after the wrap");
    expect_reg(REG_EXPECTED_LO, 32'd14, "EXPECTED_LO after the wrap");
    check_status();
    check_counters();
    evt_log.delete();

    // Copies of the messages at 2^48 - 2 and 2^48 - 1
    for (int k = 18; k < 20; k++)
      send(make_message(MSG_ADD, snapshot_seq + 48'(k + 1), added[k], 24'(10 + k), 1'(k), 15'(k), 32'(500 + k)));
    send(make_message(MSG_EXECUTE, seq, order_a, 24'd10, 1'b0, 15'd0, 32'd0));
    seq++;
    settle();
    if (model.due(COUNT_DUPLICATES) != 2 || model.due(COUNT_GAPS) != 0)
      fail("bench: the copies before the wrap are not two duplicates in the model");
    expect_counter(COUNT_DUPLICATES, 2, "CNT_DUPLICATES after copies from before the wrap");
    expect_counter(COUNT_GAPS, 0, "CNT_GAPS after copies from before the wrap");
    want(EVT_EXECUTE, STATUS_OK, 32'd4000, 24'd10);
    check_order(order_a, "A");
    check_order(added[18], added_name(18));
    check_order(added[19], added_name(19));
    expect_settled(STATE_NORMAL, 32'd0, "after the copies");
    evt_log.delete();

    // Book
    send(make_message(MSG_DELETE, seq, order_a, 24'd0, 1'b0, 15'd0, 32'd0));
    seq++;
    foreach (added[k]) begin
      send(make_message(MSG_DELETE, seq, added[k], 24'd0, 1'b0, 15'd0, 32'd0));
      seq++;
    end
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd4000, 24'd60);
    check_order(order_a, "A");
    foreach (added[k]) begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'(500 + k), 24'(10 + k));
      check_order(added[k], added_name(k));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: an ADD parks behind a full set's chain
  // ==========================================================================

  // X, A, B and C fill set 7 of bank 0. In LOADING, the ADD of Y into that
  // set parks behind the EXECUTE of X and the DELETE of A, and the walk frees
  // A's way before it inserts Y.
  task automatic test_park_add_set_full();
    logic [63:0] order_x;
    logic [63:0] order_a;
    logic [63:0] order_b;
    logic [63:0] order_c;
    logic [63:0] order_y;
    logic [63:0] full[4];

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_x = id_in(0, 7);
    order_a = id_in(0, 7);
    order_b = id_in(0, 7);
    order_c = id_in(0, 7);
    order_y = id_in(0, 7);
    full    = '{order_x, order_a, order_b, order_c};

    // NORMAL: the set is full
    for (int k = 0; k < 4; k++)
      send(make_message(MSG_ADD, 48'(k + 1), full[k], 24'd100, 1'b0, 15'd3, 32'd500));
    quiesce();
    evt_log.delete();

    // RECOVERING: EXECUTE X misses and parks
    join_command();
    send(make_message(MSG_EXECUTE, 48'd5, order_x, 24'd10, 1'b0, 15'd3, 32'd0));
    quiesce();

    // LOADING: DELETE A hits its SNAP entry and parks behind the chain, and so
    // does the ADD of Y
    send_record(make_record(SNAP_START, 48'd4, feed.spare_id()));
    for (int k = 0; k < 4; k++)
      send_record(make_record(SNAP_ORDER, '0, full[k], 24'd100, 1'b0, 15'd3, 32'd500));
    quiesce();
    send(make_message(MSG_DELETE, 48'd6, order_a, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_ADD, 48'd7, order_y, 24'd70, 1'b1, 15'd4, 32'd600));
    settle();
    if (model.bank[0].count[COUNT_PARKED] != 3)
      fail($sformatf("bench: %0d parks in bank 0 in the model, not 3", model.bank[0].count[COUNT_PARKED]));
    if (operation_events() != 0)
      fail($sformatf("%0d events of messages before END, expected none", operation_events()));
    check_status();
    evt_log.delete();

    // END: the walk applies the three in arrival order
    send_record(make_record(SNAP_END, 48'd4, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_EXECUTE, STATUS_OK, 32'd500, 24'd10);
    check_order(order_x, "X");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    check_order(order_a, "A");
    want(EVT_ADD, STATUS_OK, 32'd600, 24'd70);
    check_order(order_y, "Y");
    expect_settled(STATE_NORMAL, 32'd0, "after the walk");
    if (model.bank[0].count[COUNT_REPLAYED] != 3 || model.bank[0].count[COUNT_SET_FULL] != 0)
      fail("bench: the walk of bank 0 is not three replayed operations in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: X 90, B 100, C 100, Y 70 at 600, A gone
    send(make_message(MSG_DELETE, 48'd8, order_x, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd9, order_b, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd10, order_c, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd11, order_y, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd12, order_a, 24'd0, 1'b0, 15'd3, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd90);
    check_order(order_x, "X");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    check_order(order_b, "B");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    check_order(order_c, "C");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd70);
    check_order(order_y, "Y");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_a, "A");
    finish_run();
  endtask

  // ==========================================================================
  // Run: an order ID used again behind its own parked removal
  // ==========================================================================

  // In RECOVERING, X is replaced by X and Y deleted and added again. The
  // removals miss and park, so both ADDs park behind them, and the walk
  // applies each pair in arrival order onto the snapshot entries.
  task automatic test_add_order_reuse();
    logic [63:0] order_x;
    logic [63:0] order_y;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_x = id_in_bank(0);
    order_y = id_in_bank(1);

    // NORMAL
    send(make_message(MSG_ADD, 48'd1, order_x, 24'd100, 1'b0, 15'd5, 32'd500));
    send(make_message(MSG_ADD, 48'd2, order_y, 24'd100, 1'b1, 15'd6, 32'd500));
    quiesce();
    evt_log.delete();

    // RECOVERING: every operation parks
    join_command();
    send(make_message(MSG_REPLACE, 48'd3, order_x, 24'd70, 1'b0, 15'd5, 32'd600, order_x));
    send(make_message(MSG_DELETE, 48'd4, order_y, 24'd0, 1'b1, 15'd6, 32'd0));
    send(make_message(MSG_ADD, 48'd5, order_y, 24'd40, 1'b1, 15'd6, 32'd650));
    settle();
    if (model.bank[0].count[COUNT_PARKED] != 2 || model.bank[1].count[COUNT_PARKED] != 2)
      fail("bench: the four operations do not all park in the model");
    if (operation_events() != 0)
      fail($sformatf("%0d events of messages before the snapshot, expected none", operation_events()));
    evt_log.delete();

    // Snapshot at S = 2, its entries are SNAP
    send_record(make_record(SNAP_START, 48'd2, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_x, 24'd100, 1'b0, 15'd5, 32'd500));
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd100, 1'b1, 15'd6, 32'd500));
    settle();
    check_status();
    send_record(make_record(SNAP_END, 48'd2, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    want(EVT_ADD, STATUS_OK, 32'd600, 24'd70);
    check_order(order_x, "X");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    want(EVT_ADD, STATUS_OK, 32'd650, 24'd40);
    check_order(order_y, "Y");
    expect_settled(STATE_NORMAL, 32'd0, "after the walk");
    if (model.bank[0].count[COUNT_REPLAYED] != 2 || model.bank[1].count[COUNT_REPLAYED] != 2)
      fail("bench: the walk is not two replayed operations in each bank in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: X 70 at 600, Y 40 at 650
    send(make_message(MSG_DELETE, 48'd6, order_x, 24'd0, 1'b0, 15'd5, 32'd0));
    send(make_message(MSG_DELETE, 48'd7, order_y, 24'd0, 1'b1, 15'd6, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd70);
    check_order(order_x, "X");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd650, 24'd40);
    check_order(order_y, "Y");
    finish_run();
  endtask

  // ==========================================================================
  // Run: an ADD above S over its own TOMB
  // ==========================================================================

  // X is replaced by X in RECOVERING, so its add half meets the TOMB that its
  // delete half left. W is removed in RECOVERING and added again in NORMAL.
  // Each ADD takes its own order's TOMB, which is no eviction, so the episode
  // stays complete.
  task automatic test_add_over_tomb();
    logic [63:0] order_z;
    logic [63:0] order_x;
    logic [63:0] order_w;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_x = id_in_bank(0);
    order_w = id_in_bank(1);
    order_z = id_in_bank(2);

    // NORMAL
    send(make_message(MSG_ADD, 48'd1, order_z, 24'd50, 1'b1, 15'd9, 32'd900));
    quiesce();

    // RECOVERING: removals leave TOMBs, the add half takes X's own
    join_command();
    evt_log.delete();
    send(make_message(MSG_ADD, 48'd2, order_x, 24'd100, 1'b0, 15'd7, 32'd500));
    send(make_message(MSG_REPLACE, 48'd3, order_x, 24'd70, 1'b0, 15'd7, 32'd600, order_x));
    send(make_message(MSG_ADD, 48'd4, order_w, 24'd20, 1'b1, 15'd8, 32'd800));
    send(make_message(MSG_DELETE, 48'd5, order_w, 24'd0, 1'b1, 15'd8, 32'd0));
    settle();
    want(EVT_ADD, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    want(EVT_ADD, STATUS_OK, 32'd600, 24'd70);
    check_order(order_x, "X");
    want(EVT_ADD, STATUS_OK, 32'd800, 24'd20);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd800, 24'd20);
    check_order(order_w, "W");
    evt_log.delete();

    // Snapshot at S = 1
    send_record(make_record(SNAP_START, 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_z, 24'd50, 1'b1, 15'd9, 32'd900));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after the add half took its TOMB");
    check_status();
    send_record(make_record(SNAP_END, 48'd1, feed.spare_id()));
    settle();
    finish_episode();

    // NORMAL: W takes its own TOMB
    send(make_message(MSG_ADD, 48'd6, order_w, 24'd30, 1'b0, 15'd8, 32'd700));
    settle();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd900, 24'd50);
    check_order(order_z, "Z");
    want(EVT_ADD, STATUS_OK, 32'd700, 24'd30);
    check_order(order_w, "W");
    expect_settled(STATE_NORMAL, 32'd0, "after the ADD over the TOMB");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: X 70 at 600, W 30 at 700, Z 50 at 900
    send(make_message(MSG_DELETE, 48'd7, order_x, 24'd0, 1'b0, 15'd7, 32'd0));
    send(make_message(MSG_DELETE, 48'd8, order_w, 24'd0, 1'b0, 15'd8, 32'd0));
    send(make_message(MSG_DELETE, 48'd9, order_z, 24'd0, 1'b1, 15'd9, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd70);
    check_order(order_x, "X");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd700, 24'd30);
    check_order(order_w, "W");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd900, 24'd50);
    check_order(order_z, "Z");
    finish_run();
  endtask

  // ==========================================================================
  // Run: AXI4-Lite responses in the AXI reset
  // ==========================================================================

  // A write to an unmapped address and a read of ID are answered while
  // bready and rready are low, then the reset falls with both responses
  // presented. The response_watch assertion checks that both valids are low
  // while s_axi_aresetn is low, and no response may follow the reset.
  logic         held_on       = 1'b0;
  logic         held_offer    = 1'b0;
  logic         held_ready    = 1'b0;
  logic         held_aw_done  = 1'b0;
  logic         held_w_done   = 1'b0;
  logic         held_ar_done  = 1'b0;
  logic         held_b_seen   = 1'b0;
  logic         held_r_seen   = 1'b0;
  logic         held_after    = 1'b0;

  always @(posedge clk) begin : held_monitor
    if (held_on && axi_phase) begin
      if (s_axi_awvalid && s_axi_awready)
        held_aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        held_w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready)
        held_ar_done = 1'b1;
      if (s_axi_bvalid) begin
        if (held_after)
          fail("B presented after the AXI reset without a write");
        else if (!held_b_seen && s_axi_bresp != 2'b00)
          fail($sformatf("bresp %0d", s_axi_bresp));
        held_b_seen = 1'b1;
      end
      if (s_axi_rvalid) begin
        if (held_after)
          fail("R presented after the AXI reset without a read");
        else if (!held_r_seen && s_axi_rdata !== ID_VALUE)
          fail($sformatf("ID read %08h with rready low", s_axi_rdata));
        held_r_seen = 1'b1;
      end
    end
  end

  always @(negedge clk) begin : held_driver
    if (held_on && !axi_phase) begin
      s_axi_awvalid = s_axi_aresetn && held_offer && !held_aw_done;
      s_axi_awaddr  = 12'h0F0;
      s_axi_wvalid  = s_axi_aresetn && held_offer && !held_w_done;
      s_axi_wdata   = 32'hFFFF_FFFF;
      s_axi_wstrb   = 4'hF;
      s_axi_arvalid = s_axi_aresetn && held_offer && !held_ar_done;
      s_axi_araddr  = REG_ID;
      s_axi_bready  = held_ready;
      s_axi_rready  = held_ready;
    end
  end

  // From the release of s_axi_aresetn until the next request is taken, no
  // response may be shown, not even for one clk cycle
  logic quiet_watch    = 1'b0;
  int   quiet_cycles   = 0;

  always @(posedge clk) begin : quiet_monitor
    if (quiet_watch) begin
      quiet_cycles++;
      if (s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("bvalid %0d and rvalid %0d %0d cycles after the AXI reset, before any new request",
                       s_axi_bvalid, s_axi_rvalid, quiet_cycles));
      if (axi_phase && s_axi_aresetn && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
                                         (s_axi_arvalid && s_axi_arready)))
        quiet_watch = 1'b0;
    end
  end

  // Both responses held, then s_axi_aresetn alone, or both resets together,
  // for length cycles, falling in the given axi_phase if one is given
  task automatic reset_held_responses(logic core, int length, int phase = -1);
    int guard;

    schedule_ports(1'b1);
    @(negedge clk);
    schedule_on  = 1'b0;
    held_on      = 1'b1;
    held_ready   = 1'b0;
    held_after   = 1'b0;
    held_aw_done = 1'b0;
    held_w_done  = 1'b0;
    held_ar_done = 1'b0;
    held_b_seen  = 1'b0;
    held_r_seen  = 1'b0;
    held_offer   = 1'b1;
    guard = 0;
    while (!(held_b_seen && held_r_seen) && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (!(held_b_seen && held_r_seen))
      fail($sformatf("B %0d and R %0d not both presented within 100 cycles", held_b_seen, held_r_seen));
    held_offer = 1'b0;
    cycles(4);
    if (!s_axi_bvalid || !s_axi_rvalid)
      fail("bench: B and R not held before the reset");

    // Reset with both responses pending
    @(negedge clk);
    while (phase >= 0 && axi_phase != 1'(phase))
      @(negedge clk);
    if (core) begin
      phase_checks = 1'b0;
      rst_n        = 1'b0;
    end
    s_axi_aresetn = 1'b0;
    repeat (length) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_released  = edge_count;
    quiet_watch   = phase >= 0;

    // Nothing is left to answer
    held_after = 1'b1;
    held_ready = 1'b1;
    cycles(40);
    @(negedge clk);
    held_on     = 1'b0;
    schedule_on = 1'b1;
    schedule_ports(1'b0);
    expect_reg(REG_ID, ID_VALUE, "ID after the reset that dropped a held R");
    if (core) begin
      phase_checks = 1'b1;
      wait_state(STATE_NORMAL, 1000);
    end
  endtask

  task automatic test_axi_reset_valids();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    seq = 48'd20000;
    for (int k = 0; k < 4; k++) begin
      send(make_message(MSG_ADD, seq, id_in_bank(k), 24'd10));
      seq++;
    end
    quiesce();
    reset_held_responses(1'b0, 16);
    quiesce();
    check_status();
    check_counters();
    reset_held_responses(1'b1, 12);
    send(make_message(MSG_ADD, 48'd30000, id_in_bank(1), 24'd10));
    finish_run();
  endtask

  // ==========================================================================
  // Run: a REPLACE that keeps its ID at or below S
  // ==========================================================================

  // Y1, Y2 and Y3 are added in RECOVERING and replaced by themselves in
  // LOADING at or below S. The delete half leaves a TOMB and the add half
  // takes it. Y1's snapshot record comes before its REPLACE, those of Y2 and
  // Y3 after it. Y3's set holds a parked EXECUTE of an absent order, so both
  // halves of its REPLACE park and the walk replays them.
  task automatic test_replace_keep_id();
    logic [63:0] order_y[3];
    logic [63:0] absent;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_y[0] = id_in_bank(0);
    order_y[1] = id_in_bank(1);
    order_y[2] = id_in(2, 40);
    absent     = id_in(2, 40);

    // RECOVERING: the three orders, then a park in Y3's set
    join_command();
    evt_log.delete();
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_ADD, 48'(100 + k), order_y[k], 24'd100, 1'(k), 15'(10 + k), 32'(500 + k)));
    send(make_message(MSG_EXECUTE, 48'd103, absent, 24'd10, 1'b0, 15'd0, 32'd0));
    settle();

    // LOADING at S = 106, with Y1's record as it stands at 106
    send_record(make_record(SNAP_START, 48'd106, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_y[0], 24'd70, 1'b0, 15'd10, 32'd600));
    settle();
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_REPLACE, 48'(104 + k), order_y[k], 24'(70 - k), 1'(k), 15'(10 + k), 32'(600 + k),
                        order_y[k]));
    settle();
    for (int k = 1; k < 3; k++)
      send_record(make_record(SNAP_ORDER, '0, order_y[k], 24'(70 - k), 1'(k), 15'(10 + k), 32'(600 + k)));
    settle();
    if (model.bank[2].count[COUNT_PARKED] != 3)
      fail($sformatf("bench: %0d parks in bank 2 in the model, not 3", model.bank[2].count[COUNT_PARKED]));
    check_status();

    // END: the walk replays Y3's halves
    send_record(make_record(SNAP_END, 48'd106, feed.spare_id()));
    settle();
    finish_episode();
    for (int k = 0; k < 3; k++) begin
      want(EVT_ADD, STATUS_OK, 32'(500 + k), 24'd100);
      want(EVT_DELETE, STATUS_EMPTIED, 32'(500 + k), 24'd100);
      want(EVT_ADD, STATUS_OK, 32'(600 + k), 24'(70 - k));
      check_order(order_y[k], $sformatf("Y%0d", k + 1));
    end
    check_order(absent, "absent");
    expect_settled(STATE_NORMAL, 32'd0, "after the walk");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: each order at its replaced fields
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_DELETE, 48'(107 + k), order_y[k], 24'd0, 1'(k), 15'(10 + k), 32'd0));
    send(make_message(MSG_DELETE, 48'd110, absent, 24'd0, 1'b0, 15'd0, 32'd0));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'(600 + k), 24'(70 - k));
      check_order(order_y[k], $sformatf("Y%0d", k + 1));
    end
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(absent, "absent");
    finish_run();
  endtask

  // ==========================================================================
  // Run: removals at or below S behind a parked ADD of their order
  // ==========================================================================

  // Set 60 of bank 1 holds a parked EXECUTE of an absent order Q, so the
  // ADDs of V, V2 and W park behind it. In LOADING, their removals at or
  // below S park as well, whatever they hit: V misses, V2 hits its SNAP
  // entry and W its own TOMB. The walk inserts W into its TOMB and removes
  // it again, covers the ADD and DELETE of V, which the snapshot does not
  // hold, and covers both operations of V2, which it holds.
  task automatic test_covered_delete();
    logic [63:0] order_q;
    logic [63:0] order_v;
    logic [63:0] order_v2;
    logic [63:0] order_w;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_q  = id_in(1, 60);
    order_v  = id_in(1, 60);
    order_v2 = id_in(1, 60);
    order_w  = id_in(1, 60);

    // RECOVERING: W leaves a TOMB, then Q parks and the ADDs park behind it
    join_command();
    evt_log.delete();
    send(make_message(MSG_ADD, 48'd200, order_w, 24'd20, 1'b1, 15'd72, 32'd720));
    send(make_message(MSG_DELETE, 48'd201, order_w, 24'd0, 1'b1, 15'd72, 32'd0));
    send(make_message(MSG_EXECUTE, 48'd202, order_q, 24'd10, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_ADD, 48'd203, order_v, 24'd40, 1'b0, 15'd70, 32'd700));
    send(make_message(MSG_ADD, 48'd204, order_v2, 24'd100, 1'b1, 15'd71, 32'd710));
    send(make_message(MSG_ADD, 48'd205, order_w, 24'd25, 1'b0, 15'd73, 32'd730));
    settle();

    // LOADING at S = 208: V2 as it stands at 208, then the removals
    send_record(make_record(SNAP_START, 48'd208, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_v2, 24'd70, 1'b1, 15'd71, 32'd710));
    settle();
    send(make_message(MSG_DELETE, 48'd206, order_v, 24'd0, 1'b0, 15'd70, 32'd0));
    send(make_message(MSG_CANCEL, 48'd207, order_v2, 24'd30, 1'b1, 15'd71, 32'd0));
    send(make_message(MSG_DELETE, 48'd208, order_w, 24'd0, 1'b0, 15'd73, 32'd0));
    settle();
    if (model.bank[1].count[COUNT_PARKED] != 7)
      fail($sformatf("bench: %0d parks in bank 1 in the model, not 7", model.bank[1].count[COUNT_PARKED]));
    if (operation_events() != 2)
      fail($sformatf("%0d events of messages before END, expected the 2 of W before the park", operation_events()));
    check_status();

    // END
    send_record(make_record(SNAP_END, 48'd208, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_ADD, STATUS_OK, 32'd720, 24'd20);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd720, 24'd20);
    want(EVT_ADD, STATUS_OK, 32'd730, 24'd25);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd730, 24'd25);
    check_order(order_w, "W");
    check_order(order_v, "V");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd710, 24'd70);
    check_order(order_v2, "V2");
    check_order(order_q, "Q");
    expect_settled(STATE_NORMAL, 32'd0, "after the walk");
    if (model.bank[1].count[COUNT_COVERED] != 5 || model.bank[1].count[COUNT_REPLAYED] != 2)
      fail("bench: the walk of bank 1 is not five covered and two replayed operations in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: V2 alone
    send(make_message(MSG_DELETE, 48'd209, order_v, 24'd0, 1'b0, 15'd70, 32'd0));
    send(make_message(MSG_DELETE, 48'd210, order_w, 24'd0, 1'b0, 15'd73, 32'd0));
    send(make_message(MSG_DELETE, 48'd211, order_v2, 24'd0, 1'b1, 15'd71, 32'd0));
    send(make_message(MSG_EXECUTE, 48'd212, order_q, 24'd10, 1'b0, 15'd0, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_v, "V");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_w, "W");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd710, 24'd70);
    check_order(order_v2, "V2");
    want(EVT_EXECUTE, STATUS_ORPHAN, 32'd0, 24'd10);
    check_order(order_q, "Q");
    finish_run();
  endtask

  // ==========================================================================
  // Run: S passed
  // ==========================================================================

  // E is written into the foot decode by a checker bound there, since the
  // netlists have no such register name
  logic        deposit_request = 1'b0;
  logic        deposit_done    = 1'b0;
  logic [47:0] deposit_value   = '0;

  task automatic deposit_expected(logic [47:0] value);
    deposit_value   = value;
    deposit_done    = 1'b0;
    deposit_request = 1'b1;
    cycles(4);
    if (!deposit_done)
      abort_run("E not written: the run needs the checker that bru_release_check.sv binds into the foot decode");
    model.e = value;
  endtask

  // S lies 100 below the wrap. Messages from R up to S arrive after END and
  // are covered. Once every bank has taken an ADD above S, E is moved to
  // S + 2^47 + 1, which is at or before S in serial order, and nothing after
  // it is covered. The next START arms S again.
  task automatic test_snapshot_passed();
    localparam logic [47:0] SNAPSHOT = 48'hFFFF_FFFF_FF9C;

    logic [63:0] order_g;
    logic [63:0] order_y;
    logic [63:0] order_n;
    logic [63:0] order_d;
    logic [63:0] order_y2;
    logic [63:0] above[BANKS];
    logic [47:0] seq;
    logic [47:0] far;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_y  = id_in_bank(0);
    order_n  = id_in_bank(0);
    order_d  = id_in_bank(0);
    order_y2 = id_in_bank(0);
    order_g  = id_in_bank(1);
    foreach (above[b])
      above[b] = id_in_bank(b);

    // R = S - 8, snapshot at S
    send(make_message(MSG_ADD, SNAPSHOT - 48'd9, order_g, 24'd50, 1'b1, 15'd80, 32'd800));
    quiesce();
    join_command();
    send_record(make_record(SNAP_START, SNAPSHOT, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd100, 1'b0, 15'd90, 32'd900));
    send_record(make_record(SNAP_ORDER, '0, order_g, 24'd50, 1'b1, 15'd80, 32'd800));
    send_record(make_record(SNAP_END, SNAPSHOT, feed.spare_id()));
    settle();
    finish_episode();
    evt_log.delete();

    // NORMAL: S - 8 up to S are covered
    seq = SNAPSHOT - 48'd8;
    repeat (9) begin
      send(make_message(MSG_EXECUTE, seq, order_y, 24'd1, 1'b0, 15'd0, 32'd0));
      seq++;
    end
    settle();
    check_order(order_y, "Y");
    if (model.bank[0].count[COUNT_COVERED] != 9)
      fail($sformatf("bench: %0d covered in bank 0 in the model, not 9", model.bank[0].count[COUNT_COVERED]));

    // One ADD above S in every bank
    foreach (above[b]) begin
      send(make_message(MSG_ADD, seq, above[b], 24'(10 + b), 1'b0, 15'(b), 32'(300 + b)));
      seq++;
    end
    settle();
    foreach (above[b]) begin
      want(EVT_ADD, STATUS_OK, 32'(300 + b), 24'(10 + b));
      check_order(above[b], $sformatf("added above S in bank %0d", b));
    end
    check_counters();

    // The write of E stands in for the 2^47 in-order messages that would
    // bring the feed to S + 2^47 + 1
    far = SNAPSHOT + 48'h8000_0000_0001;
    deposit_expected(far);
    expect_reg(REG_EXPECTED_LO, far[31:0], "EXPECTED_LO after the write of E");
    expect_reg(REG_EXPECTED_HI, {16'd0, far[47:32]}, "EXPECTED_HI after the write of E");

    // None of these is covered
    seq = far;
    send(make_message(MSG_ADD, seq, order_n, 24'd10, 1'b1, 15'd100, 32'd1000));
    send(make_message(MSG_EXECUTE, seq + 48'd1, order_y, 24'd30, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_ADD, seq + 48'd2, order_y, 24'd5, 1'b0, 15'd90, 32'd901));
    send(make_message(MSG_DELETE, seq + 48'd3, order_d, 24'd0, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_EXECUTE, seq + 48'd4, order_g, 24'd10, 1'b1, 15'd0, 32'd0));
    seq += 48'd5;
    settle();
    want(EVT_ADD, STATUS_OK, 32'd1000, 24'd10);
    check_order(order_n, "N");
    want(EVT_EXECUTE, STATUS_OK, 32'd900, 24'd30);
    want(EVT_ADD, STATUS_DUPLICATE, 32'd901, 24'd5);
    check_order(order_y, "Y");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_d, "D");
    want(EVT_EXECUTE, STATUS_OK, 32'd800, 24'd10);
    check_order(order_g, "G");
    if (model.bank[0].count[COUNT_COVERED] != 0)
      fail("bench: an operation after S + 2^47 is covered in the model");
    expect_settled(STATE_NORMAL, 32'd0, "after S + 2^47");
    check_status();
    check_counters();
    evt_log.delete();

    // The next episode's S covers again
    join_command();
    send_record(make_record(SNAP_START, seq + 48'd1, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_y2, 24'd40, 1'b0, 15'd95, 32'd950));
    send_record(make_record(SNAP_END, seq + 48'd1, feed.spare_id()));
    settle();
    finish_episode();
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_EXECUTE, seq + 48'(k), order_y2, 24'd4, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_DELETE, seq + 48'd3, order_y2, 24'd0, 1'b0, 15'd0, 32'd0));
    settle();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd950, 24'd40);
    want(EVT_EXECUTE, STATUS_OK, 32'd950, 24'd4);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd950, 24'd36);
    check_order(order_y2, "Y2");
    finish_run();
  endtask

  // ==========================================================================
  // Run: START against R - 1 in serial order
  // ==========================================================================

  // A START exactly 2^47 after R - 1 is stale and one 2^47 - 1 after it is
  // taken, and S then covers the next messages, an ADD that misses included.
  // After a core reset, R - 1 = 2^48 - 3 and a START at 2 lies five after it
  // across the wrap, so it is taken, and S covers the messages up to 2.
  task automatic test_start_serial();
    logic [63:0] order_f;
    logic [63:0] order_k;
    logic [63:0] order_l;
    logic [63:0] order_m;
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_f = id_in_bank(0);
    order_k = id_in_bank(1);
    order_l = id_in_bank(2);
    order_m = id_in_bank(3);

    // R - 1 = 1000
    send(make_message(MSG_ADD, 48'd1000, order_f, 24'd10, 1'b0, 15'd30, 32'd300));
    quiesce();
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'd1001, "R after a join behind message 1000");
    evt_log.delete();

    // 2^47 after R - 1: stale
    send_record(make_record(SNAP_START, 48'h8000_0000_03E8, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_f, 24'd10, 1'b0, 15'd30, 32'd300));
    send_record(make_record(SNAP_END, 48'h8000_0000_03E8, feed.spare_id()));
    settle();
    if (logged(EVT_SNAPSHOT, STATUS_STALE) != 1)
      fail($sformatf("START 2^47 after R - 1: %0d STALE events, expected 1", logged(EVT_SNAPSHOT, STATUS_STALE)));
    expect_counter(COUNT_STALE, 1, "CNT_STALE after START 2^47 after R - 1");
    check_status();

    // 2^47 - 1 after R - 1: taken
    send_record(make_record(SNAP_START, 48'h8000_0000_03E7, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_f, 24'd10, 1'b0, 15'd30, 32'd300));
    send_record(make_record(SNAP_END, 48'h8000_0000_03E7, feed.spare_id()));
    settle();
    finish_episode();
    send(make_message(MSG_EXECUTE, 48'd1001, order_f, 24'd1, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_ADD, 48'd1002, order_k, 24'd20, 1'b1, 15'd31, 32'd310));
    settle();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd300, 24'd10);
    check_order(order_f, "F");
    check_order(order_k, "K");
    if (model.bank[0].count[COUNT_COVERED] != 1 || model.bank[1].count[COUNT_COVERED] != 1)
      fail("bench: EXECUTE F and ADD K are not covered in the model");
    expect_settled(STATE_NORMAL, 32'd2, "after START 2^47 - 1 after R - 1");
    check_status();
    check_counters();

    // R - 1 = 2^48 - 3
    core_reset_pulse(12);
    wait_state(STATE_NORMAL, 1000);
    evt_log.delete();
    send(make_message(MSG_ADD, 48'hFFFF_FFFF_FFFD, order_l, 24'd20, 1'b0, 15'd40, 32'd400));
    quiesce();
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'hFFFF_FFFE, "R after a join behind message 2^48 - 3");

    // START at 2, across the wrap: taken
    send_record(make_record(SNAP_START, 48'd2, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_l, 24'd20, 1'b0, 15'd40, 32'd400));
    send_record(make_record(SNAP_END, 48'd2, feed.spare_id()));
    settle();
    finish_episode();
    seq = 48'hFFFF_FFFF_FFFE;
    repeat (5) begin
      send(make_message(MSG_EXECUTE, seq, order_l, 24'd1, 1'b0, 15'd0, 32'd0));
      seq++;
    end
    send(make_message(MSG_EXECUTE, seq, order_l, 24'd5, 1'b0, 15'd0, 32'd0));
    send(make_message(MSG_ADD, seq + 48'd1, order_m, 24'd30, 1'b1, 15'd41, 32'd410));
    settle();
    if (seq != 48'd3)
      fail($sformatf("bench: first message above S at seq %0d, not 3", seq));
    if (logged(EVT_SNAPSHOT, STATUS_STALE) != 0)
      fail("START at 2 behind R - 1 = 2^48 - 3 found stale");
    want(EVT_ADD, STATUS_OK, 32'd400, 24'd20);
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd400, 24'd20);
    want(EVT_EXECUTE, STATUS_OK, 32'd400, 24'd5);
    check_order(order_l, "L");
    want(EVT_ADD, STATUS_OK, 32'd410, 24'd30);
    check_order(order_m, "M");
    expect_settled(STATE_NORMAL, 32'd0, "after START 2 across the wrap");
    finish_run();
  endtask

  // ==========================================================================
  // Run: replayed ADDs keep their own fields
  // ==========================================================================

  // Chains 5 and 133 of bank 0 each hold two pairs of a missed EXECUTE and
  // a parked ADD, so each ADD's side, instrument and price sit in the link
  // word of the slot before it. Right behind END, pairs of a missed EXECUTE
  // and an ADD on other sets of bank 0 park into the slots that the walk
  // frees, while the walked ADDs wait for their issue.
  task automatic test_replay_fields();
    localparam int PAIRS = 24;

    logic [63:0] order_x;
    logic [63:0] order_y;
    logic [63:0] chain_add[4];
    logic [63:0] executed[PAIRS];
    logic [63:0] added[PAIRS];
    logic [47:0] seq;
    int          set;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_x = id_in(0, 5);
    order_y = id_in(0, 133);
    for (int k = 0; k < 4; k++)
      chain_add[k] = id_in(0, (k % 2 == 0) ? 5 : 133);
    for (int k = 0; k < PAIRS; k++) begin
      set = 6 + 10 * k;
      executed[k] = id_in(0, set);
      added[k]    = id_in(0, set);
    end

    // RECOVERING: every operation parks, chain 5 in slots 0, 1, 4, 5 and
    // chain 133 in slots 2, 3, 6, 7
    join_command();
    evt_log.delete();
    seq = 48'd100;
    for (int k = 0; k < 4; k++) begin
      send(make_message(MSG_EXECUTE, seq, (k % 2 == 0) ? order_x : order_y, 24'(10 - 5 * (k / 2)), 1'b0, 15'd0,
                        32'd0));
      send(make_message(MSG_ADD, seq + 48'd1, chain_add[k], 24'(20 + k), 1'(k), 15'(1000 + 111 * k),
                        32'(7000 + 1234 * k)));
      seq += 48'd2;
    end
    settle();
    send_record(make_record(SNAP_START, 48'd99, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_x, 24'd100, 1'b1, 15'd50, 32'd5000));
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd100, 1'b0, 15'd51, 32'd5100));
    settle();
    if (model.bank[0].count[COUNT_PARKED] != 8)
      fail($sformatf("bench: %0d parks in bank 0 in the model, not 8", model.bank[0].count[COUNT_PARKED]));
    if (operation_events() != 0)
      fail($sformatf("%0d events of messages before END, expected none", operation_events()));

    // END, and parks on other sets behind it
    model.mark_concurrent();
    send_record(make_record(SNAP_END, 48'd99, feed.spare_id()));
    while (snap_queue.size() != 0)
      @(posedge clk);
    for (int k = 0; k < PAIRS; k++) begin
      send(make_message(MSG_EXECUTE, seq, executed[k], 24'd3, 1'b0, 15'd0, 32'd0));
      send(make_message(MSG_ADD, seq + 48'd1, added[k], 24'(40 + k), 1'(k + 1), 15'(2000 + 37 * k),
                        32'(9000 + 4321 * k)));
      seq += 48'd2;
    end
    settle();
    finish_episode();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd5000, 24'd100);
    want(EVT_EXECUTE, STATUS_OK, 32'd5000, 24'd10);
    want(EVT_EXECUTE, STATUS_OK, 32'd5000, 24'd5);
    check_order(order_x, "X");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd5100, 24'd100);
    want(EVT_EXECUTE, STATUS_OK, 32'd5100, 24'd10);
    want(EVT_EXECUTE, STATUS_OK, 32'd5100, 24'd5);
    check_order(order_y, "Y");
    for (int k = 0; k < 4; k++) begin
      want(EVT_ADD, STATUS_OK, 32'(7000 + 1234 * k), 24'(20 + k));
      check_order(chain_add[k], $sformatf("chain ADD %0d", k));
    end
    for (int k = 0; k < PAIRS; k++) begin
      want(EVT_EXECUTE, STATUS_ORPHAN, 32'd0, 24'd3);
      check_order(executed[k], $sformatf("missed EXECUTE %0d", k));
      want(EVT_ADD, STATUS_OK, 32'(9000 + 4321 * k), 24'(40 + k));
      check_order(added[k], $sformatf("ADD %0d behind END", k));
    end
    expect_settled(STATE_NORMAL, 32'd0, "after the walk");
    finish_run();
  endtask

  // ==========================================================================
  // Run: shortest AXI4-Lite reset with responses held
  // ==========================================================================

  // s_axi_aresetn is held low for the shortest time allowed, 10 clk cycles,
  // falling once in each axi_clk phase, with a B and an R response held at
  // the fall. The response_watch assertion covers the reset itself, and from
  // the release until the next request is taken no response may be shown.
  task automatic test_axi_reset_min();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    seq = 48'd40000;
    for (int phase = 1; phase >= 0; phase--) begin
      for (int k = 0; k < 4; k++) begin
        send(make_message(MSG_ADD, seq, id_in_bank(k), 24'd10));
        seq++;
      end
      quiesce();
      quiet_cycles = 0;
      reset_held_responses(1'b0, 10, phase);
      if (quiet_watch)
        fail("no request taken after the AXI reset");
      if (quiet_cycles < 40)
        fail($sformatf("bench: responses watched for %0d cycles after the AXI reset", quiet_cycles));
      quiet_watch = 1'b0;
      quiesce();
      check_status();
      check_counters();
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: a covered ADD ahead of the snapshot order that needs its way
  // ==========================================================================

  // In LOADING at S = 6, records A, B and C leave one FREE way in set 7 of
  // bank 0. The ADD of N at seq 4 misses there, and the feed deletes N again
  // at seq 5, so the snapshot covers both. ORDER D must take the last way.
  task automatic test_covered_add_snapshot_way();
    logic [63:0] order_a;
    logic [63:0] order_b;
    logic [63:0] order_c;
    logic [63:0] order_d;
    logic [63:0] order_n;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_a = id_in(0, 7);
    order_b = id_in(0, 7);
    order_c = id_in(0, 7);
    order_d = id_in(0, 7);
    order_n = id_in(0, 7);

    // NORMAL: A, B and D
    send(make_message(MSG_ADD, 48'd1, order_a, 24'd100, 1'b0, 15'd3, 32'd500));
    send(make_message(MSG_ADD, 48'd2, order_b, 24'd100, 1'b0, 15'd3, 32'd510));
    send(make_message(MSG_ADD, 48'd3, order_d, 24'd100, 1'b0, 15'd3, 32'd520));
    quiesce();

    // Join: R = E = 4
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'd4, "R after the join");
    expect_reg(REG_EXPECTED_LO, 32'd4, "E after the join");
    evt_log.delete();

    // LOADING at S = 6: A, B and C
    send_record(make_record(SNAP_START, 48'd6, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_a, 24'd100, 1'b0, 15'd3, 32'd500));
    send_record(make_record(SNAP_ORDER, '0, order_b, 24'd100, 1'b0, 15'd3, 32'd510));
    send_record(make_record(SNAP_ORDER, '0, order_c, 24'd100, 1'b0, 15'd3, 32'd530));
    settle();

    // ADD N at 4 misses beside the last FREE way
    send(make_message(MSG_ADD, 48'd4, order_n, 24'd100, 1'b0, 15'd3, 32'd540));
    settle();
    if (operation_events() != 0)
      fail($sformatf("%0d events for the ADD of N at seq 4, which S covers, expected none", operation_events()));

    // ORDER D takes that way
    send_record(make_record(SNAP_ORDER, '0, order_d, 24'd100, 1'b0, 15'd3, 32'd520));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after ORDER D");
    check_status();

    // DELETE N and ADD C at or below S, then END
    send(make_message(MSG_DELETE, 48'd5, order_n, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_ADD, 48'd6, order_c, 24'd100, 1'b0, 15'd3, 32'd530));
    settle();
    send_record(make_record(SNAP_END, 48'd6, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd500, 24'd100);
    check_order(order_a, "A");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd510, 24'd100);
    check_order(order_b, "B");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd530, 24'd100);
    check_order(order_c, "C");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd520, 24'd100);
    check_order(order_d, "D");
    check_order(order_n, "N");
    expect_settled(STATE_NORMAL, 32'd0, "after the episode");
    if (model.bank[0].count[COUNT_COVERED] != 3 || model.bank[0].count[COUNT_SET_FULL] != 0)
      fail("bench: ADD N, DELETE N and ADD C are not three covered operations in bank 0 in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, B, C and D, N gone
    send(make_message(MSG_DELETE, 48'd7, order_d, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd8, order_a, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd9, order_b, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd10, order_c, 24'd0, 1'b0, 15'd3, 32'd0));
    send(make_message(MSG_DELETE, 48'd11, order_n, 24'd0, 1'b0, 15'd3, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd520, 24'd100);
    check_order(order_d, "D");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    check_order(order_a, "A");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd510, 24'd100);
    check_order(order_b, "B");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd530, 24'd100);
    check_order(order_c, "C");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_n, "N");
    finish_run();
  endtask

  // ==========================================================================
  // Run: a replayed ADD at or below S into a set that the snapshot filled
  // ==========================================================================

  // In RECOVERING, the EXECUTE of X misses in set 9 of bank 1 and ADD N,
  // DELETE N and ADD C park behind it. The four records of the snapshot at
  // S = 7 fill the set, so the walk finds no way for N, which the snapshot
  // does not hold.
  task automatic test_covered_add_replay();
    logic [63:0] order_a;
    logic [63:0] order_b;
    logic [63:0] order_c;
    logic [63:0] order_n;
    logic [63:0] order_x;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_a = id_in(1, 9);
    order_b = id_in(1, 9);
    order_c = id_in(1, 9);
    order_n = id_in(1, 9);
    order_x = id_in(1, 9);

    // NORMAL: A, B and X
    send(make_message(MSG_ADD, 48'd1, order_a, 24'd100, 1'b1, 15'd4, 32'd600));
    send(make_message(MSG_ADD, 48'd2, order_b, 24'd100, 1'b1, 15'd4, 32'd610));
    send(make_message(MSG_ADD, 48'd3, order_x, 24'd100, 1'b1, 15'd4, 32'd630));
    quiesce();

    // Join: R = E = 4
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'd4, "R after the join");
    expect_reg(REG_EXPECTED_LO, 32'd4, "E after the join");
    evt_log.delete();

    // RECOVERING: EXECUTE X misses and parks, the rest park behind it
    send(make_message(MSG_EXECUTE, 48'd4, order_x, 24'd10, 1'b1, 15'd4, 32'd0));
    send(make_message(MSG_ADD, 48'd5, order_n, 24'd100, 1'b1, 15'd4, 32'd640));
    send(make_message(MSG_DELETE, 48'd6, order_n, 24'd0, 1'b1, 15'd4, 32'd0));
    send(make_message(MSG_ADD, 48'd7, order_c, 24'd100, 1'b1, 15'd4, 32'd620));
    settle();
    if (model.bank[1].count[COUNT_PARKED] != 4)
      fail($sformatf("bench: %0d parks in bank 1 in the model, not 4", model.bank[1].count[COUNT_PARKED]));
    if (operation_events() != 0)
      fail($sformatf("%0d events of messages before the snapshot, expected none", operation_events()));
    check_status();
    evt_log.delete();

    // Snapshot at S = 7 fills the set, and END starts the walk
    send_record(make_record(SNAP_START, 48'd7, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_a, 24'd100, 1'b1, 15'd4, 32'd600));
    send_record(make_record(SNAP_ORDER, '0, order_b, 24'd100, 1'b1, 15'd4, 32'd610));
    send_record(make_record(SNAP_ORDER, '0, order_x, 24'd90, 1'b1, 15'd4, 32'd630));
    send_record(make_record(SNAP_ORDER, '0, order_c, 24'd100, 1'b1, 15'd4, 32'd620));
    send_record(make_record(SNAP_END, 48'd7, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd600, 24'd100);
    check_order(order_a, "A");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd610, 24'd100);
    check_order(order_b, "B");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd630, 24'd90);
    check_order(order_x, "X");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd620, 24'd100);
    check_order(order_c, "C");
    check_order(order_n, "N");
    expect_settled(STATE_NORMAL, 32'd0, "after the walk");
    if (model.bank[1].count[COUNT_COVERED] != 4 || model.bank[1].count[COUNT_SET_FULL] != 0)
      fail("bench: the walk of bank 1 is not four covered operations in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, B, X 90 and C, N gone
    send(make_message(MSG_DELETE, 48'd8, order_a, 24'd0, 1'b1, 15'd4, 32'd0));
    send(make_message(MSG_DELETE, 48'd9, order_b, 24'd0, 1'b1, 15'd4, 32'd0));
    send(make_message(MSG_DELETE, 48'd10, order_x, 24'd0, 1'b1, 15'd4, 32'd0));
    send(make_message(MSG_DELETE, 48'd11, order_c, 24'd0, 1'b1, 15'd4, 32'd0));
    send(make_message(MSG_DELETE, 48'd12, order_n, 24'd0, 1'b1, 15'd4, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd100);
    check_order(order_a, "A");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd610, 24'd100);
    check_order(order_b, "B");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd630, 24'd90);
    check_order(order_x, "X");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd620, 24'd100);
    check_order(order_c, "C");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_n, "N");
    finish_run();
  endtask

  // ==========================================================================
  // Run: covered messages in NORMAL with a full set
  // ==========================================================================

  // The snapshot at S = 7 runs ahead of the messages and leaves set 11 of
  // bank 2 full. Messages 4 to 7 then arrive in NORMAL, and S covers every
  // one, the ADD of N, which misses in the full set, included.
  task automatic test_covered_add_normal();
    logic [63:0] order_a;
    logic [63:0] order_b;
    logic [63:0] order_c;
    logic [63:0] order_d;
    logic [63:0] order_n;
    logic [63:0] order_o;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    order_a = id_in(2, 11);
    order_b = id_in(2, 11);
    order_c = id_in(2, 11);
    order_d = id_in(2, 11);
    order_n = id_in(2, 11);
    order_o = id_in_bank(3);

    // NORMAL: A, B and C
    send(make_message(MSG_ADD, 48'd1, order_a, 24'd100, 1'b0, 15'd5, 32'd700));
    send(make_message(MSG_ADD, 48'd2, order_b, 24'd100, 1'b0, 15'd5, 32'd710));
    send(make_message(MSG_ADD, 48'd3, order_c, 24'd100, 1'b0, 15'd5, 32'd720));
    quiesce();

    // Join: R = E = 4
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'd4, "R after the join");
    expect_reg(REG_EXPECTED_LO, 32'd4, "E after the join");
    evt_log.delete();

    // Snapshot at S = 7 with A, B, C, D and O
    send_record(make_record(SNAP_START, 48'd7, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_a, 24'd100, 1'b0, 15'd5, 32'd700));
    send_record(make_record(SNAP_ORDER, '0, order_b, 24'd100, 1'b0, 15'd5, 32'd710));
    send_record(make_record(SNAP_ORDER, '0, order_c, 24'd100, 1'b0, 15'd5, 32'd720));
    send_record(make_record(SNAP_ORDER, '0, order_d, 24'd100, 1'b0, 15'd5, 32'd730));
    send_record(make_record(SNAP_ORDER, '0, order_o, 24'd100, 1'b1, 15'd6, 32'd800));
    send_record(make_record(SNAP_END, 48'd7, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd700, 24'd100);
    check_order(order_a, "A");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd710, 24'd100);
    check_order(order_b, "B");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd720, 24'd100);
    check_order(order_c, "C");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd730, 24'd100);
    check_order(order_d, "D");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd800, 24'd100);
    check_order(order_o, "O");
    expect_settled(STATE_NORMAL, 32'd0, "after the episode");
    check_status();
    check_counters();
    evt_log.delete();

    // NORMAL: messages 4 to 7
    send(make_message(MSG_ADD, 48'd4, order_o, 24'd100, 1'b1, 15'd6, 32'd800));
    send(make_message(MSG_ADD, 48'd5, order_n, 24'd100, 1'b0, 15'd5, 32'd740));
    send(make_message(MSG_DELETE, 48'd6, order_n, 24'd0, 1'b0, 15'd5, 32'd0));
    send(make_message(MSG_ADD, 48'd7, order_d, 24'd100, 1'b0, 15'd5, 32'd730));
    settle();
    if (operation_events() != 0)
      fail($sformatf("%0d events of messages 4 to 7, which S covers, expected none", operation_events()));
    check_order(order_n, "N");
    if (model.bank[2].count[COUNT_COVERED] != 3 || model.bank[3].count[COUNT_COVERED] != 1)
      fail("bench: messages 4 to 7 are not four covered operations in the model");
    expect_settled(STATE_NORMAL, 32'd0, "after messages 4 to 7");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, B, C, D and O, N gone
    send(make_message(MSG_DELETE, 48'd8, order_a, 24'd0, 1'b0, 15'd5, 32'd0));
    send(make_message(MSG_DELETE, 48'd9, order_b, 24'd0, 1'b0, 15'd5, 32'd0));
    send(make_message(MSG_DELETE, 48'd10, order_c, 24'd0, 1'b0, 15'd5, 32'd0));
    send(make_message(MSG_DELETE, 48'd11, order_d, 24'd0, 1'b0, 15'd5, 32'd0));
    send(make_message(MSG_DELETE, 48'd12, order_o, 24'd0, 1'b1, 15'd6, 32'd0));
    send(make_message(MSG_DELETE, 48'd13, order_n, 24'd0, 1'b0, 15'd5, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd700, 24'd100);
    check_order(order_a, "A");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd710, 24'd100);
    check_order(order_b, "B");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd720, 24'd100);
    check_order(order_c, "C");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd730, 24'd100);
    check_order(order_d, "D");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd800, 24'd100);
    check_order(order_o, "O");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_n, "N");
    finish_run();
  endtask

  // ==========================================================================
  // Run: a record takes no marked TOMB of another order
  // ==========================================================================

  // Counterexample C16 of the protocol models as a testbench case. The
  // snapshot at S holds A, B, C, X and Y, one more order than the set
  // holds, because Y is deleted and added again at or below S. ORDER Y is
  // dropped on Y's LIVE entry and marks it, and the DELETE of Y leaves a
  // marked TOMB, which ORDER X may not take. X is refused, which flags the
  // episode, and the ADD of Y takes its own TOMB. With partial set, an
  // EXECUTE of 40 shares of Y is sent as soon as ORDER Y is taken, so it
  // issues right behind the record and reads the mark by forwarding. The
  // EXECUTE must keep the mark for the DELETE, and every later seq and S
  // are one higher.
  task automatic skips_tomb_case(input int set, input logic partial, input logic [47:0] base,
                                 output logic [47:0] next_seq);
    logic [63:0] order_a;
    logic [63:0] order_b;
    logic [63:0] order_c;
    logic [63:0] order_x;
    logic [63:0] order_y;
    logic [63:0] kept[3];
    string       name[3];
    logic [47:0] shifted;

    order_a = id_in(0, set);
    order_b = id_in(0, set);
    order_c = id_in(0, set);
    order_x = id_in(0, set);
    order_y = id_in(0, set);
    kept    = '{order_a, order_b, order_c};
    name    = '{"A", "B", "C"};
    shifted = base + 48'(partial);

    // NORMAL: A, B and C, then the join
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_ADD, base + 48'(k), kept[k], 24'd100, 1'b0, 15'd20, 32'(700 + 10 * k)));
    quiesce();
    join_command();
    evt_log.delete();

    // RECOVERING: Y
    send(make_message(MSG_ADD, base + 48'd3, order_y, 24'd100, 1'b0, 15'd20, 32'd500));
    settle();

    // LOADING: ORDER Y on the LIVE entry, then the removals of Y
    send_record(make_record(SNAP_START, shifted + 48'd6, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd60, 1'b0, 15'd20, 32'd600));
    if (partial) begin
      wait (snap_queue.size() == 0);
      send(make_message(MSG_EXECUTE, base + 48'd4, order_y, 24'd40, 1'b0, 15'd20, 32'd0));
    end
    settle();
    send(make_message(MSG_DELETE, shifted + 48'd4, order_y, 24'd0, 1'b0, 15'd20, 32'd0));
    settle();
    for (int k = 0; k < 3; k++)
      send_record(make_record(SNAP_ORDER, '0, kept[k], 24'd100, 1'b0, 15'd20, 32'(700 + 10 * k)));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING before ORDER X");

    // ORDER X finds only Y's marked TOMB
    send_record(make_record(SNAP_ORDER, '0, order_x, 24'd100, 1'b0, 15'd20, 32'd730));
    settle();
    expect_reg(REG_EPISODE, 32'd1, "EPISODE in LOADING after ORDER X");
    check_status();

    // ADD Y takes its TOMB, ADD X is covered
    send(make_message(MSG_ADD, shifted + 48'd5, order_y, 24'd60, 1'b0, 15'd20, 32'd600));
    send(make_message(MSG_ADD, shifted + 48'd6, order_x, 24'd100, 1'b0, 15'd20, 32'd730));
    settle();
    send_record(make_record(SNAP_END, shifted + 48'd6, feed.spare_id()));
    settle();
    finish_episode();
    for (int k = 0; k < 3; k++) begin
      want(EVT_SNAP_ORDER, STATUS_OK, 32'(700 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_ADD, STATUS_OK, 32'd500, 24'd100);
    if (partial) begin
      want(EVT_EXECUTE, STATUS_OK, 32'd500, 24'd40);
      want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd60);
    end else begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    end
    want(EVT_ADD, STATUS_OK, 32'd600, 24'd60);
    check_order(order_y, "Y");
    want(EVT_SNAP_ORDER, STATUS_SET_FULL, 32'd730, 24'd100);
    check_order(order_x, "X");
    expect_settled(STATE_NORMAL, 32'd1, "after the episode");
    if (model.bank[0].count[COUNT_COVERED] != 2 || model.bank[0].count[COUNT_SET_FULL] != 1)
      fail("bench: ORDER Y and ADD X are not covered and ORDER X not refused in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, B, C and Y at 600, X missing
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_DELETE, shifted + 48'(7 + k), kept[k], 24'd0, 1'b0, 15'd20, 32'd0));
    send(make_message(MSG_DELETE, shifted + 48'd10, order_y, 24'd0, 1'b0, 15'd20, 32'd0));
    send(make_message(MSG_DELETE, shifted + 48'd11, order_x, 24'd0, 1'b0, 15'd20, 32'd0));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'(700 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd60);
    check_order(order_y, "Y");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_x, "X");
    evt_log.delete();
    next_seq = shifted + 48'd12;
  endtask

  // C16 with the message stream behind the records. The DELETE of Y's first
  // use, Y's second ADD and the ADD of X at or below S come after END. The
  // records of A, B and C fill the set beside Y's marked LIVE entry, so ORDER
  // X is refused and flags the episode. In NORMAL the DELETE of Y applies on
  // the marked entry, whose TOMB the ADD of Y takes back, and the ADD of X is
  // covered, so Y is in the book afterwards.
  task automatic skips_tomb_after_end(input int set, input logic [47:0] base, output logic [47:0] next_seq);
    logic [63:0] order_x;
    logic [63:0] order_y;
    logic [63:0] kept[3];
    string       name[3];

    foreach (kept[k])
      kept[k] = id_in(0, set);
    order_x = id_in(0, set);
    order_y = id_in(0, set);
    name    = '{"A", "B", "C"};

    // NORMAL: A, B and C, then the join
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_ADD, base + 48'(k), kept[k], 24'd100, 1'b1, 15'd24, 32'(700 + 10 * k)));
    quiesce();
    join_command();
    evt_log.delete();

    // RECOVERING: Y
    send(make_message(MSG_ADD, base + 48'd3, order_y, 24'd100, 1'b1, 15'd24, 32'd500));
    settle();

    // LOADING: every record ahead of the messages at or below S
    send_record(make_record(SNAP_START, base + 48'd6, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd60, 1'b1, 15'd24, 32'd600));
    for (int k = 0; k < 3; k++)
      send_record(make_record(SNAP_ORDER, '0, kept[k], 24'd100, 1'b1, 15'd24, 32'(700 + 10 * k)));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING before ORDER X");
    send_record(make_record(SNAP_ORDER, '0, order_x, 24'd100, 1'b1, 15'd24, 32'd730));
    settle();
    expect_reg(REG_EPISODE, 32'd1, "EPISODE in LOADING after ORDER X");
    check_status();
    send_record(make_record(SNAP_END, base + 48'd6, feed.spare_id()));
    settle();
    finish_episode();

    // NORMAL: DELETE Y, ADD Y and ADD X at or below S
    send(make_message(MSG_DELETE, base + 48'd4, order_y, 24'd0, 1'b1, 15'd24, 32'd0));
    send(make_message(MSG_ADD, base + 48'd5, order_y, 24'd60, 1'b1, 15'd24, 32'd600));
    send(make_message(MSG_ADD, base + 48'd6, order_x, 24'd100, 1'b1, 15'd24, 32'd730));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_SNAP_ORDER, STATUS_OK, 32'(700 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_ADD, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    want(EVT_ADD, STATUS_OK, 32'd600, 24'd60);
    check_order(order_y, "Y");
    want(EVT_SNAP_ORDER, STATUS_SET_FULL, 32'd730, 24'd100);
    check_order(order_x, "X");
    expect_settled(STATE_NORMAL, 32'd1, "after the late messages");
    if (model.bank[0].count[COUNT_COVERED] != 2 || model.bank[0].count[COUNT_SET_FULL] != 1)
      fail("bench: ORDER Y and ADD X are not covered and ORDER X not refused in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, B, C and Y at 600, X missing
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_DELETE, base + 48'(7 + k), kept[k], 24'd0, 1'b1, 15'd24, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd10, order_y, 24'd0, 1'b1, 15'd24, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd11, order_x, 24'd0, 1'b1, 15'd24, 32'd0));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'(700 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd60);
    check_order(order_y, "Y");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_x, "X");
    evt_log.delete();
    next_seq = base + 48'd12;
  endtask

  // The message model's trace of C16, with four ways. F, G and U fill three
  // ways in RECOVERING, and the snapshot at S = base + 4 holds A, F, G, U
  // and N, because U is used again at base + 4 after the REPLACE of U by N.
  // ORDER U is dropped on the LIVE entry of the earlier use and marks it,
  // and the delete half leaves U's marked TOMB. ORDER N may not take it and
  // is refused, and the ADD of U takes its own TOMB.
  task automatic skips_tomb_replace(input int set, input logic [47:0] base, output logic [47:0] next_seq);
    logic [63:0] order_a;
    logic [63:0] order_f;
    logic [63:0] order_g;
    logic [63:0] order_u;
    logic [63:0] order_n;

    order_a = id_in(0, set);
    order_f = id_in(0, set);
    order_g = id_in(0, set);
    order_u = id_in(0, set);
    order_n = id_in(0, set);

    // RECOVERING: F, G and U
    join_command();
    evt_log.delete();
    send(make_message(MSG_ADD, base, order_f, 24'd100, 1'b0, 15'd21, 32'd800));
    send(make_message(MSG_ADD, base + 48'd1, order_g, 24'd100, 1'b0, 15'd21, 32'd810));
    send(make_message(MSG_ADD, base + 48'd2, order_u, 24'd100, 1'b0, 15'd21, 32'd820));
    settle();

    // LOADING: A takes the FREE way, F, G and U are dropped
    send_record(make_record(SNAP_START, base + 48'd4, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_a, 24'd100, 1'b0, 15'd21, 32'd830));
    send_record(make_record(SNAP_ORDER, '0, order_f, 24'd100, 1'b0, 15'd21, 32'd800));
    send_record(make_record(SNAP_ORDER, '0, order_g, 24'd100, 1'b0, 15'd21, 32'd810));
    send_record(make_record(SNAP_ORDER, '0, order_u, 24'd60, 1'b0, 15'd21, 32'd850));
    settle();

    // REPLACE U by N: U's marked TOMB, the add half covered
    send(make_message(MSG_REPLACE, base + 48'd3, order_u, 24'd70, 1'b0, 15'd21, 32'd840, order_n));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after the REPLACE");
    send_record(make_record(SNAP_ORDER, '0, order_n, 24'd70, 1'b0, 15'd21, 32'd840));
    settle();
    expect_reg(REG_EPISODE, 32'd1, "EPISODE in LOADING after ORDER N");
    check_status();

    // ADD U takes its own TOMB, then END
    send(make_message(MSG_ADD, base + 48'd4, order_u, 24'd60, 1'b0, 15'd21, 32'd850));
    settle();
    send_record(make_record(SNAP_END, base + 48'd4, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd830, 24'd100);
    check_order(order_a, "A");
    want(EVT_ADD, STATUS_OK, 32'd800, 24'd100);
    check_order(order_f, "F");
    want(EVT_ADD, STATUS_OK, 32'd810, 24'd100);
    check_order(order_g, "G");
    want(EVT_ADD, STATUS_OK, 32'd820, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd820, 24'd100);
    want(EVT_ADD, STATUS_OK, 32'd850, 24'd60);
    check_order(order_u, "U");
    want(EVT_SNAP_ORDER, STATUS_SET_FULL, 32'd840, 24'd70);
    check_order(order_n, "N");
    expect_settled(STATE_NORMAL, 32'd1, "after the episode");
    if (model.bank[0].count[COUNT_COVERED] != 4 || model.bank[0].count[COUNT_SET_FULL] != 1)
      fail("bench: bank 0 is not four covered operations and one SET_FULL in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, F, G and U at 850, N missing
    send(make_message(MSG_DELETE, base + 48'd5, order_a, 24'd0, 1'b0, 15'd21, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd6, order_f, 24'd0, 1'b0, 15'd21, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd7, order_g, 24'd0, 1'b0, 15'd21, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd8, order_u, 24'd0, 1'b0, 15'd21, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd9, order_n, 24'd0, 1'b0, 15'd21, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd830, 24'd100);
    check_order(order_a, "A");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd800, 24'd100);
    check_order(order_f, "F");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd810, 24'd100);
    check_order(order_g, "G");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd850, 24'd60);
    check_order(order_u, "U");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_n, "N");
    evt_log.delete();
    next_seq = base + 48'd10;
  endtask

  // C16 as the testbench case in set 50 of bank 0, with a partial EXECUTE
  // in set 51, as the model's trace in set 30 and with the messages after
  // END in set 70
  task automatic test_order_skips_tomb();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    skips_tomb_case(50, 1'b0, 48'd1, seq);
    skips_tomb_case(51, 1'b1, seq, seq);
    skips_tomb_replace(30, seq, seq);
    skips_tomb_after_end(70, seq, seq);
    finish_run();
  endtask

  // ==========================================================================
  // Run: a record takes its own order's TOMB
  // ==========================================================================

  // Counterexample C17 of the protocol models as a testbench case. Y is
  // added and deleted in RECOVERING, and the snapshot at S = base + 6 holds
  // A, B, C, D and Y, Y used again at base + 6. ORDER Y takes its own TOMB,
  // ORDER D finds no way and is refused, which flags the episode, and the
  // late ADD of Y is covered on the SNAP entry.
  task automatic takes_tomb_case(input int set, input logic [47:0] base, output logic [47:0] next_seq);
    logic [63:0] order_y;
    logic [63:0] kept[4];
    string       name[4];

    order_y = id_in(0, set);
    foreach (kept[k])
      kept[k] = id_in(0, set);
    name = '{"A", "B", "C", "D"};

    // NORMAL: A, B, C and D, then the join
    for (int k = 0; k < 4; k++)
      send(make_message(MSG_ADD, base + 48'(k), kept[k], 24'd100, 1'b1, 15'd22, 32'(900 + 10 * k)));
    quiesce();
    join_command();
    evt_log.delete();

    // RECOVERING: Y added and deleted
    send(make_message(MSG_ADD, base + 48'd4, order_y, 24'd100, 1'b1, 15'd22, 32'd500));
    send(make_message(MSG_DELETE, base + 48'd5, order_y, 24'd0, 1'b1, 15'd22, 32'd0));
    settle();

    // LOADING: ORDER Y takes its TOMB, ORDER D finds no way
    send_record(make_record(SNAP_START, base + 48'd6, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd60, 1'b1, 15'd22, 32'd600));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after ORDER Y");
    for (int k = 0; k < 4; k++)
      send_record(make_record(SNAP_ORDER, '0, kept[k], 24'd100, 1'b1, 15'd22, 32'(900 + 10 * k)));
    settle();
    expect_reg(REG_EPISODE, 32'd1, "EPISODE in LOADING after ORDER D");
    check_status();
    send_record(make_record(SNAP_END, base + 48'd6, feed.spare_id()));
    settle();
    finish_episode();

    // NORMAL: ADD Y at S
    send(make_message(MSG_ADD, base + 48'd6, order_y, 24'd60, 1'b1, 15'd22, 32'd600));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_SNAP_ORDER, STATUS_OK, 32'(900 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_SNAP_ORDER, STATUS_SET_FULL, 32'd930, 24'd100);
    check_order(kept[3], "D");
    want(EVT_ADD, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd600, 24'd60);
    check_order(order_y, "Y");
    expect_settled(STATE_NORMAL, 32'd1, "after the ADD of Y");
    if (model.bank[0].count[COUNT_COVERED] != 1 || model.bank[0].count[COUNT_SET_FULL] != 1)
      fail("bench: ADD Y is not covered and ORDER D not refused in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: A, B, C and Y at 600, D missing
    for (int k = 0; k < 4; k++)
      send(make_message(MSG_DELETE, base + 48'(7 + k), kept[k], 24'd0, 1'b1, 15'd22, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd11, order_y, 24'd0, 1'b1, 15'd22, 32'd0));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'(900 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(kept[3], "D");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd60);
    check_order(order_y, "Y");
    evt_log.delete();
    next_seq = base + 48'd12;
  endtask

  // The message model's trace of C17, with four ways. F, G and U fill three
  // ways in RECOVERING, and the REPLACE of U by N leaves U's TOMB and fills
  // the last way. The snapshot at S = base + 4 holds A, F, G and U, since
  // the REPLACE of N by U at base + 4 uses U again. ORDER U takes its own
  // TOMB, ORDER A is refused, and the late REPLACE removes N and is covered
  // on U's SNAP entry.
  task automatic takes_tomb_replace(input int set, input logic [47:0] base, output logic [47:0] next_seq);
    logic [63:0] order_a;
    logic [63:0] order_f;
    logic [63:0] order_g;
    logic [63:0] order_u;
    logic [63:0] order_n;

    order_a = id_in(0, set);
    order_f = id_in(0, set);
    order_g = id_in(0, set);
    order_u = id_in(0, set);
    order_n = id_in(0, set);

    // RECOVERING: F, G and U, then U replaced by N
    join_command();
    evt_log.delete();
    send(make_message(MSG_ADD, base, order_f, 24'd100, 1'b1, 15'd23, 32'd900));
    send(make_message(MSG_ADD, base + 48'd1, order_g, 24'd100, 1'b1, 15'd23, 32'd910));
    send(make_message(MSG_ADD, base + 48'd2, order_u, 24'd100, 1'b1, 15'd23, 32'd920));
    send(make_message(MSG_REPLACE, base + 48'd3, order_u, 24'd80, 1'b1, 15'd23, 32'd930, order_n));
    settle();

    // LOADING: U takes its TOMB, A finds no way
    send_record(make_record(SNAP_START, base + 48'd4, feed.spare_id()));
    send_record(make_record(SNAP_ORDER, '0, order_u, 24'd50, 1'b1, 15'd23, 32'd950));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after ORDER U");
    send_record(make_record(SNAP_ORDER, '0, order_a, 24'd100, 1'b1, 15'd23, 32'd940));
    send_record(make_record(SNAP_ORDER, '0, order_f, 24'd100, 1'b1, 15'd23, 32'd900));
    send_record(make_record(SNAP_ORDER, '0, order_g, 24'd100, 1'b1, 15'd23, 32'd910));
    settle();
    expect_reg(REG_EPISODE, 32'd1, "EPISODE in LOADING after ORDER A");
    check_status();
    send_record(make_record(SNAP_END, base + 48'd4, feed.spare_id()));
    settle();
    finish_episode();

    // NORMAL: REPLACE N by U at S
    send(make_message(MSG_REPLACE, base + 48'd4, order_n, 24'd50, 1'b1, 15'd23, 32'd950, order_u));
    settle();
    want(EVT_ADD, STATUS_OK, 32'd900, 24'd100);
    check_order(order_f, "F");
    want(EVT_ADD, STATUS_OK, 32'd910, 24'd100);
    check_order(order_g, "G");
    want(EVT_ADD, STATUS_OK, 32'd920, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd920, 24'd100);
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd950, 24'd50);
    check_order(order_u, "U");
    want(EVT_ADD, STATUS_OK, 32'd930, 24'd80);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd930, 24'd80);
    check_order(order_n, "N");
    want(EVT_SNAP_ORDER, STATUS_SET_FULL, 32'd940, 24'd100);
    check_order(order_a, "A");
    expect_settled(STATE_NORMAL, 32'd1, "after the late REPLACE");
    if (model.bank[0].count[COUNT_COVERED] != 3 || model.bank[0].count[COUNT_SET_FULL] != 1)
      fail("bench: bank 0 is not three covered operations and one SET_FULL in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: F, G and U at 950, N and A missing
    send(make_message(MSG_DELETE, base + 48'd5, order_u, 24'd0, 1'b1, 15'd23, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd6, order_n, 24'd0, 1'b1, 15'd23, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd7, order_a, 24'd0, 1'b1, 15'd23, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd8, order_f, 24'd0, 1'b1, 15'd23, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd9, order_g, 24'd0, 1'b1, 15'd23, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd950, 24'd50);
    check_order(order_u, "U");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_n, "N");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_a, "A");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd900, 24'd100);
    check_order(order_f, "F");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd910, 24'd100);
    check_order(order_g, "G");
    evt_log.delete();
    next_seq = base + 48'd10;
  endtask

  // C17 as the testbench case in set 60 of bank 0, then as the model's trace
  // in set 40
  task automatic test_order_takes_tomb();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    takes_tomb_case(60, 48'd1, seq);
    takes_tomb_replace(40, seq, seq);
    finish_run();
  endtask

  // ==========================================================================
  // Run: an ID used again in a full set in LOADING
  // ==========================================================================

  // Y, P, Q and R fill one set in RECOVERING. In LOADING at S = base + 7, Y
  // and P are deleted, Y is added again and Z added, so the snapshot holds
  // Y, Q, R and Z. When ORDER Y comes first it is dropped on Y's LIVE entry
  // and marks it, Y's TOMB keeps the mark and the ADD of Y takes it back.
  // When ORDER Y comes after the DELETE it takes its own TOMB and the ADD is
  // covered on the SNAP entry. P's TOMB carries no mark, so ORDER Z takes it
  // and the episode stays complete.
  task automatic reuse_episode(input int bank, input int set, input logic [14:0] instrument, input logic order_late,
                               input logic [47:0] base, output logic [47:0] next_seq);
    logic [63:0] order_y;
    logic [63:0] order_p;
    logic [63:0] order_q;
    logic [63:0] order_r;
    logic [63:0] order_z;
    logic [63:0] full[4];

    order_y = id_in(bank, set);
    order_p = id_in(bank, set);
    order_q = id_in(bank, set);
    order_r = id_in(bank, set);
    order_z = id_in(bank, set);
    full    = '{order_y, order_p, order_q, order_r};

    // RECOVERING: the set is full
    join_command();
    evt_log.delete();
    for (int k = 0; k < 4; k++)
      send(make_message(MSG_ADD, base + 48'(k), full[k], 24'd100, 1'b0, instrument, 32'(500 + 10 * k)));
    settle();

    // LOADING, records and messages in turn
    send_record(make_record(SNAP_START, base + 48'd7, feed.spare_id()));
    if (!order_late)
      send_record(make_record(SNAP_ORDER, '0, order_y, 24'd60, 1'b0, instrument, 32'd560));
    settle();
    send(make_message(MSG_DELETE, base + 48'd4, order_y, 24'd0, 1'b0, instrument, 32'd0));
    settle();
    if (order_late)
      send_record(make_record(SNAP_ORDER, '0, order_y, 24'd60, 1'b0, instrument, 32'd560));
    send(make_message(MSG_DELETE, base + 48'd5, order_p, 24'd0, 1'b0, instrument, 32'd0));
    settle();
    send_record(make_record(SNAP_ORDER, '0, order_q, 24'd100, 1'b0, instrument, 32'd520));
    settle();
    send(make_message(MSG_ADD, base + 48'd6, order_y, 24'd60, 1'b0, instrument, 32'd560));
    settle();
    send_record(make_record(SNAP_ORDER, '0, order_r, 24'd100, 1'b0, instrument, 32'd530));
    settle();
    send(make_message(MSG_ADD, base + 48'd7, order_z, 24'd70, 1'b0, instrument, 32'd570));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING before ORDER Z");

    // ORDER Z takes P's TOMB
    send_record(make_record(SNAP_ORDER, '0, order_z, 24'd70, 1'b0, instrument, 32'd570));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after ORDER Z");
    check_status();
    send_record(make_record(SNAP_END, base + 48'd7, feed.spare_id()));
    settle();
    finish_episode();
    want(EVT_ADD, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    if (order_late)
      want(EVT_SNAP_ORDER, STATUS_OK, 32'd560, 24'd60);
    else
      want(EVT_ADD, STATUS_OK, 32'd560, 24'd60);
    check_order(order_y, "Y");
    want(EVT_ADD, STATUS_OK, 32'd510, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd510, 24'd100);
    check_order(order_p, "P");
    want(EVT_ADD, STATUS_OK, 32'd520, 24'd100);
    check_order(order_q, "Q");
    want(EVT_ADD, STATUS_OK, 32'd530, 24'd100);
    check_order(order_r, "R");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd570, 24'd70);
    check_order(order_z, "Z");
    expect_settled(STATE_NORMAL, 32'd0, "after the episode");
    if (model.bank[bank].count[COUNT_COVERED] != 4 || model.bank[bank].count[COUNT_SET_FULL] != 0)
      fail($sformatf("bench: bank %0d is not four covered operations and no SET_FULL in the model", bank));
    check_status();
    check_counters();
    evt_log.delete();

    // Book: Y at 560, Q, R and Z, P gone
    send(make_message(MSG_DELETE, base + 48'd8, order_y, 24'd0, 1'b0, instrument, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd9, order_p, 24'd0, 1'b0, instrument, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd10, order_q, 24'd0, 1'b0, instrument, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd11, order_r, 24'd0, 1'b0, instrument, 32'd0));
    send(make_message(MSG_DELETE, base + 48'd12, order_z, 24'd0, 1'b0, instrument, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd560, 24'd60);
    check_order(order_y, "Y");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_p, "P");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd520, 24'd100);
    check_order(order_q, "Q");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd530, 24'd100);
    check_order(order_r, "R");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd570, 24'd70);
    check_order(order_z, "Z");
    evt_log.delete();
    next_seq = base + 48'd13;
  endtask

  // Set 20 of bank 0 with ORDER Y ahead of the DELETE of Y, then set 21
  // with it behind
  task automatic test_reuse_set_full();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    reuse_episode(0, 20, 15'd22, 1'b0, 48'd100, seq);
    reuse_episode(0, 21, 15'd22, 1'b1, seq, seq);
    finish_run();
  endtask

  // ==========================================================================
  // Run: the same in bank 1 from seq 1
  // ==========================================================================

  // Set 20 of bank 1, instrument 7, with ORDER Y ahead of the DELETE of Y.
  // The join comes straight after power-on, so R is taken from the ADD of Y
  // at seq 1 and START(8) covers every message of the episode.
  task automatic test_reuse_record_takes_tomb();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    reuse_episode(1, 20, 15'd7, 1'b0, 48'd1, seq);
    finish_run();
  endtask

  // ==========================================================================
  // Run: a record takes the TOMB of an order that the snapshot does not hold
  // ==========================================================================

  // Z1, Z2 and Z3 are added in NORMAL, the join clears them and Y is added
  // in RECOVERING. The feed deletes Y at base + 4 and adds W at base + 5, and
  // the snapshot at S = base + 5 holds Z1, Z2, Z3 and W. The DELETE of Y
  // leaves a TOMB with no mark, since no record was dropped on Y, and the
  // ADD of W at S is covered. The records of Z1 to Z3 take the FREE ways and
  // ORDER W takes Y's TOMB. With passed set, an ADD of another order of the
  // bank at base + 6 comes before the records, so the bank has passed S.
  task automatic record_tomb_case(input int bank, input int set, input logic passed, input logic [47:0] base,
                                  output logic [47:0] next_seq);
    logic [63:0] order_y;
    logic [63:0] order_w;
    logic [63:0] order_v;
    logic [63:0] kept[3];
    string       name[3];
    logic [47:0] after;

    foreach (kept[k])
      kept[k] = id_in(bank, set);
    order_y = id_in(bank, set);
    order_w = id_in(bank, set);
    order_v = id_in(bank, (set + 1) % SETS);
    name    = '{"Z1", "Z2", "Z3"};

    // NORMAL: Z1, Z2 and Z3, then the join
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_ADD, base + 48'(k), kept[k], 24'd100, 1'b0, 15'd6, 32'(500 + 10 * k)));
    quiesce();
    join_command();
    expect_reg(REG_RECOVERY_LO, 32'(base + 48'd3), "R after the join");
    expect_reg(REG_EXPECTED_LO, 32'(base + 48'd3), "E after the join");
    evt_log.delete();

    // RECOVERING: Y
    send(make_message(MSG_ADD, base + 48'd3, order_y, 24'd100, 1'b0, 15'd6, 32'd530));
    settle();

    // LOADING at S = base + 5: Y's TOMB, W covered
    send_record(make_record(SNAP_START, base + 48'd5, feed.spare_id()));
    settle();
    send(make_message(MSG_DELETE, base + 48'd4, order_y, 24'd0, 1'b0, 15'd6, 32'd0));
    settle();
    send(make_message(MSG_ADD, base + 48'd5, order_w, 24'd100, 1'b0, 15'd6, 32'd540));
    settle();
    check_order(order_w, "W");
    if (passed) begin
      send(make_message(MSG_ADD, base + 48'd6, order_v, 24'd100, 1'b1, 15'd6, 32'd600));
      settle();
      if (!model.bank[bank].s_passed)
        fail($sformatf("bench: bank %0d has not passed S in the model after the ADD of V", bank));
    end
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING before the records");

    // Records: Z1 to Z3 take the FREE ways, W takes Y's TOMB
    for (int k = 0; k < 3; k++)
      send_record(make_record(SNAP_ORDER, '0, kept[k], 24'd100, 1'b0, 15'd6, 32'(500 + 10 * k)));
    settle();
    send_record(make_record(SNAP_ORDER, '0, order_w, 24'd100, 1'b0, 15'd6, 32'd540));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING after ORDER W");
    check_status();
    send_record(make_record(SNAP_END, base + 48'd5, feed.spare_id()));
    settle();
    finish_episode();
    for (int k = 0; k < 3; k++) begin
      want(EVT_SNAP_ORDER, STATUS_OK, 32'(500 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_ADD, STATUS_OK, 32'd530, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd530, 24'd100);
    check_order(order_y, "Y");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd540, 24'd100);
    check_order(order_w, "W");
    if (passed)
      want(EVT_ADD, STATUS_OK, 32'd600, 24'd100);
    check_order(order_v, "V");
    expect_settled(STATE_NORMAL, 32'd0, "after the episode");
    if (model.bank[bank].count[COUNT_COVERED] != 1 || model.bank[bank].count[COUNT_SET_FULL] != 0)
      fail($sformatf("bench: ADD W is not the one covered operation of bank %0d in the model, or a SET_FULL is", bank));
    check_status();
    check_counters();
    evt_log.delete();

    // Book: Z1, Z2, Z3 and W, Y gone, and V with passed set
    after = base + 48'd6 + 48'(passed);
    for (int k = 0; k < 3; k++)
      send(make_message(MSG_DELETE, after + 48'(k), kept[k], 24'd0, 1'b0, 15'd6, 32'd0));
    send(make_message(MSG_DELETE, after + 48'd3, order_w, 24'd0, 1'b0, 15'd6, 32'd0));
    send(make_message(MSG_DELETE, after + 48'd4, order_y, 24'd0, 1'b0, 15'd6, 32'd0));
    if (passed)
      send(make_message(MSG_DELETE, after + 48'd5, order_v, 24'd0, 1'b1, 15'd6, 32'd0));
    settle();
    for (int k = 0; k < 3; k++) begin
      want(EVT_DELETE, STATUS_EMPTIED, 32'(500 + 10 * k), 24'd100);
      check_order(kept[k], name[k]);
    end
    want(EVT_DELETE, STATUS_EMPTIED, 32'd540, 24'd100);
    check_order(order_w, "W");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_y, "Y");
    if (passed)
      want(EVT_DELETE, STATUS_EMPTIED, 32'd600, 24'd100);
    check_order(order_v, "V");
    evt_log.delete();
    next_seq = after + 48'd5 + 48'(passed);
  endtask

  // Set 13 of bank 3 from seq 1, then set 13 of bank 0
  task automatic test_record_takes_tomb();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    record_tomb_case(3, 13, 1'b0, 48'd1, seq);
    record_tomb_case(0, 13, 1'b0, seq, seq);
    finish_run();
  endtask

  // Set 17 of bank 2 from seq 1, then set 17 of bank 0, each bank past S
  // before the records
  task automatic test_record_takes_tomb_passed();
    logic [47:0] seq;

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;
    record_tomb_case(2, 17, 1'b1, 48'd1, seq);
    record_tomb_case(0, 17, 1'b1, seq, seq);
    finish_run();
  endtask

  // ==========================================================================
  // Run: an ADD that takes its own marked TOMB keeps the mark
  // ==========================================================================

  // Y, A, B, C and D lie in set 42 of bank 0, all side 1 and instrument 8.
  // The join comes straight after power-on, and Y, A and B are added in
  // RECOVERING at seq 1 to 3. The feed then deletes Y at 4, adds it at 5,
  // deletes it at 6, adds it at 7, deletes A at 8 and adds C at 9, and D was
  // added before the join, so the snapshot at S = 9 holds Y, B, C and D.
  // ORDER Y is dropped on Y's LIVE entry and marks it, and the ADD of Y at 5
  // must keep the mark on the TOMB that it takes, so that the TOMB left at 6
  // is marked too. The messages from 7 on come after END. ORDER C then finds
  // A, B, D and Y's marked TOMB and is refused, which flags the episode, and
  // the late ADD of Y takes its own TOMB back.
  task automatic test_add_keeps_mark();
    logic [63:0] order_y;
    logic [63:0] order_a;
    logic [63:0] order_b;
    logic [63:0] order_c;
    logic [63:0] order_d;
    logic [63:0] orders[5];
    int          way;

    order_y = 64'hea16_7b64_e192_2cb1;
    order_a = 64'h5910_e55d_8b6f_d604;
    order_b = 64'hc81d_6f35_513b_6068;
    order_c = 64'h3f1d_d92f_5e94_236e;
    order_d = 64'hae10_5347_84c0_9502;
    orders  = '{order_y, order_a, order_b, order_c, order_d};
    foreach (orders[k]) begin
      if (bank_of(orders[k]) != 0 || set_of(orders[k]) != 42)
        fail($sformatf("bench: order %016h is not in set 42 of bank 0", orders[k]));
      feed.used[orders[k]] = 1;
    end

    ready_mode = READY_ALWAYS;
    logging    = 1'b1;

    // Join after power-on
    evt_log.delete();
    join_command();
    settle();
    if (logged(EVT_SNAPSHOT, STATUS_CLEARED) != 1)
      fail($sformatf("%0d CLEARED events after the join, expected 1", logged(EVT_SNAPSHOT, STATUS_CLEARED)));
    evt_log.delete();

    // RECOVERING: Y, A and B
    send(make_message(MSG_ADD, 48'd1, order_y, 24'd100, 1'b1, 15'd8, 32'd500));
    send(make_message(MSG_ADD, 48'd2, order_a, 24'd100, 1'b1, 15'd8, 32'd510));
    send(make_message(MSG_ADD, 48'd3, order_b, 24'd100, 1'b1, 15'd8, 32'd520));
    settle();
    expect_reg(REG_RECOVERY_LO, 32'd1, "R after the ADDs");
    expect_reg(REG_EXPECTED_LO, 32'd4, "E after the ADDs");
    if (model.bank[0].entries(42) != 3)
      fail("bench: set 42 of bank 0 does not hold three entries in the model");

    // LOADING at S = 9
    send_record(make_record(SNAP_START, 48'd9, feed.spare_id()));
    settle();

    // ORDER Y on Y's LIVE entry
    send_record(make_record(SNAP_ORDER, '0, order_y, 24'd60, 1'b1, 15'd8, 32'd560));
    settle();

    // Second use of Y
    send(make_message(MSG_DELETE, 48'd4, order_y, 24'd0, 1'b1, 15'd8, 32'd0));
    send(make_message(MSG_ADD, 48'd5, order_y, 24'd50, 1'b1, 15'd8, 32'd550));
    send(make_message(MSG_DELETE, 48'd6, order_y, 24'd0, 1'b1, 15'd8, 32'd0));
    settle();
    way = model.bank[0].hit_way(42, order_y);
    if (way < 0 || model.bank[0].table_row[42][way].state != ENTRY_TOMB || !model.bank[0].table_row[42][way].marked)
      fail("bench: Y is not a marked TOMB in the model after its second use");

    // ORDER B on B's LIVE entry, ORDER D into the FREE way
    send_record(make_record(SNAP_ORDER, '0, order_b, 24'd100, 1'b1, 15'd8, 32'd520));
    send_record(make_record(SNAP_ORDER, '0, order_d, 24'd100, 1'b1, 15'd8, 32'd530));
    settle();
    expect_reg(REG_EPISODE, 32'd0, "EPISODE in LOADING before ORDER C");

    // ORDER C finds no way
    send_record(make_record(SNAP_ORDER, '0, order_c, 24'd100, 1'b1, 15'd8, 32'd540));
    send_record(make_record(SNAP_END, 48'd9, feed.spare_id()));
    settle();
    finish_episode();
    expect_settled(STATE_NORMAL, 32'd1, "after END");
    check_status();

    // Messages behind the records
    send(make_message(MSG_ADD, 48'd7, order_y, 24'd60, 1'b1, 15'd8, 32'd560));
    send(make_message(MSG_DELETE, 48'd8, order_a, 24'd0, 1'b1, 15'd8, 32'd0));
    send(make_message(MSG_ADD, 48'd9, order_c, 24'd100, 1'b1, 15'd8, 32'd540));
    settle();
    want(EVT_ADD, STATUS_OK, 32'd500, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd500, 24'd100);
    want(EVT_ADD, STATUS_OK, 32'd550, 24'd50);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd550, 24'd50);
    want(EVT_ADD, STATUS_OK, 32'd560, 24'd60);
    check_order(order_y, "Y");
    want(EVT_ADD, STATUS_OK, 32'd510, 24'd100);
    want(EVT_DELETE, STATUS_EMPTIED, 32'd510, 24'd100);
    check_order(order_a, "A");
    want(EVT_ADD, STATUS_OK, 32'd520, 24'd100);
    check_order(order_b, "B");
    want(EVT_SNAP_ORDER, STATUS_SET_FULL, 32'd540, 24'd100);
    check_order(order_c, "C");
    want(EVT_SNAP_ORDER, STATUS_OK, 32'd530, 24'd100);
    check_order(order_d, "D");
    expect_settled(STATE_NORMAL, 32'd1, "after the episode");
    if (model.bank[0].count[COUNT_COVERED] != 3 || model.bank[0].count[COUNT_SET_FULL] != 1)
      fail("bench: ORDER Y, ORDER B and ADD C are not covered and ORDER C not refused in the model");
    check_status();
    check_counters();
    evt_log.delete();

    // Book: Y at 560, B and D, A gone and C missing
    send(make_message(MSG_DELETE, 48'd10, order_y, 24'd0, 1'b1, 15'd8, 32'd0));
    send(make_message(MSG_DELETE, 48'd11, order_a, 24'd0, 1'b1, 15'd8, 32'd0));
    send(make_message(MSG_DELETE, 48'd12, order_b, 24'd0, 1'b1, 15'd8, 32'd0));
    send(make_message(MSG_DELETE, 48'd13, order_c, 24'd0, 1'b1, 15'd8, 32'd0));
    send(make_message(MSG_DELETE, 48'd14, order_d, 24'd0, 1'b1, 15'd8, 32'd0));
    settle();
    want(EVT_DELETE, STATUS_EMPTIED, 32'd560, 24'd60);
    check_order(order_y, "Y");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_a, "A");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd520, 24'd100);
    check_order(order_b, "B");
    want(EVT_DELETE, STATUS_ORPHAN, 32'd0, 24'd0);
    check_order(order_c, "C");
    want(EVT_DELETE, STATUS_EMPTIED, 32'd530, 24'd100);
    check_order(order_d, "D");
    evt_log.delete();
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Cycle limit of each test
  function automatic longint test_cycles(string name);
    case (name)
      "workload":          return 60000;
      "bank_throughput":   return 20000;
      "latency":           return 10000;
      "late_join":         return 10000;
      "replay_load":       return 50000;
      "framing":           return 20000;
      "limits":            return 80000;
      "resets":            return 20000;
      "backpressure":      return 60000;
      "fields":            return 20000;
      "clear_stale_start": return 20000;
      "reset_clear_event": return 30000;
      "axi_reset_release": return 20000;
      "replay_tomb":       return 20000;
      "replay_timing":     return 30000;
      "read_clear":        return 30000;
      "read_increment":    return 30000;
      "read_counter_clear": return 40000;
      "read_back_to_back": return 20000;
      "read_delayed_r":    return 20000;
      "read_axi_reset":    return 20000;
      "read_core_reset":   return 20000;
      "read_sum":          return 40000;
      "read_reset_race":   return 60000;
      "read_axi_reset_sweep": return 20000;
      "read_axi_reset_fall": return 20000;
      "seq_wrap":          return 20000;
      "park_add_set_full": return 20000;
      "add_order_reuse":   return 20000;
      "add_over_tomb":     return 20000;
      "axi_reset_valids":  return 20000;
      "replace_keep_id":   return 20000;
      "covered_delete":    return 20000;
      "snapshot_passed":   return 20000;
      "start_serial":      return 20000;
      "replay_fields":     return 20000;
      "axi_reset_min":     return 20000;
      "covered_add_snapshot_way": return 20000;
      "covered_add_replay": return 20000;
      "covered_add_normal": return 20000;
      "order_skips_tomb":  return 20000;
      "order_takes_tomb":  return 20000;
      "reuse_set_full":    return 30000;
      "record_takes_tomb": return 20000;
      "record_takes_tomb_passed": return 20000;
      "reuse_record_takes_tomb": return 20000;
      "add_keeps_mark":    return 20000;
      default:             return 0;
    endcase
  endfunction

  // Each test runs in a process of its own, started by its number, so that no
  // compiled function holds every test.
  function automatic int test_number(string name);
    case (name)
      "workload":          return 0;
      "bank_throughput":   return 1;
      "latency":           return 2;
      "late_join":         return 3;
      "replay_load":       return 4;
      "framing":           return 5;
      "limits":            return 6;
      "resets":            return 7;
      "backpressure":      return 8;
      "fields":            return 9;
      "clear_stale_start": return 10;
      "reset_clear_event": return 11;
      "axi_reset_release": return 12;
      "replay_tomb":       return 13;
      "replay_timing":     return 14;
      "read_clear":        return 15;
      "read_increment":    return 16;
      "read_counter_clear": return 17;
      "read_back_to_back": return 18;
      "read_delayed_r":    return 19;
      "read_axi_reset":    return 20;
      "read_core_reset":   return 21;
      "read_sum":          return 22;
      "read_reset_race":   return 23;
      "read_axi_reset_sweep": return 24;
      "read_axi_reset_fall": return 25;
      "seq_wrap":          return 26;
      "park_add_set_full": return 27;
      "add_order_reuse":   return 28;
      "add_over_tomb":     return 29;
      "axi_reset_valids":  return 30;
      "replace_keep_id":   return 31;
      "covered_delete":    return 32;
      "snapshot_passed":   return 33;
      "start_serial":      return 34;
      "replay_fields":     return 35;
      "axi_reset_min":     return 36;
      "covered_add_snapshot_way": return 37;
      "covered_add_replay": return 38;
      "covered_add_normal": return 39;
      "order_skips_tomb":  return 40;
      "order_takes_tomb":  return 41;
      "reuse_set_full":    return 42;
      "record_takes_tomb": return 43;
      "record_takes_tomb_passed": return 44;
      "reuse_record_takes_tomb": return 45;
      "add_keeps_mark":    return 46;
      default:             return -1;
    endcase
  endfunction

  int active_test = -1;

  task automatic run_test(string name);
    active_test = test_number(name);
    wait (active_test < 0);
  endtask

  initial begin : run_workload
    wait (active_test == 0);
    test_workload();
    active_test = -1;
  end

  initial begin : run_bank_throughput
    wait (active_test == 1);
    test_bank_throughput();
    active_test = -1;
  end

  initial begin : run_latency
    wait (active_test == 2);
    test_latency();
    active_test = -1;
  end

  initial begin : run_late_join
    wait (active_test == 3);
    test_late_join();
    active_test = -1;
  end

  initial begin : run_replay_load
    wait (active_test == 4);
    test_replay_load();
    active_test = -1;
  end

  initial begin : run_framing
    wait (active_test == 5);
    test_framing();
    active_test = -1;
  end

  initial begin : run_limits
    wait (active_test == 6);
    test_limits();
    active_test = -1;
  end

  initial begin : run_resets
    wait (active_test == 7);
    test_resets();
    active_test = -1;
  end

  initial begin : run_backpressure
    wait (active_test == 8);
    test_backpressure();
    active_test = -1;
  end

  initial begin : run_fields
    wait (active_test == 9);
    test_fields();
    active_test = -1;
  end

  initial begin : run_clear_stale_start
    wait (active_test == 10);
    test_clear_stale_start();
    active_test = -1;
  end

  initial begin : run_reset_clear_event
    wait (active_test == 11);
    test_reset_clear_event();
    active_test = -1;
  end

  initial begin : run_axi_reset_release
    wait (active_test == 12);
    test_axi_reset_release();
    active_test = -1;
  end

  initial begin : run_replay_tomb
    wait (active_test == 13);
    test_replay_tomb();
    active_test = -1;
  end

  initial begin : run_replay_timing
    wait (active_test == 14);
    test_replay_timing();
    active_test = -1;
  end

  initial begin : run_read_clear
    wait (active_test == 15);
    test_read_clear();
    active_test = -1;
  end

  initial begin : run_read_increment
    wait (active_test == 16);
    test_read_increment();
    active_test = -1;
  end

  initial begin : run_read_counter_clear
    wait (active_test == 17);
    test_read_counter_clear();
    active_test = -1;
  end

  initial begin : run_read_back_to_back
    wait (active_test == 18);
    test_read_back_to_back();
    active_test = -1;
  end

  initial begin : run_read_delayed_r
    wait (active_test == 19);
    test_read_delayed_r();
    active_test = -1;
  end

  initial begin : run_read_axi_reset
    wait (active_test == 20);
    test_read_axi_reset();
    active_test = -1;
  end

  initial begin : run_read_core_reset
    wait (active_test == 21);
    test_read_core_reset();
    active_test = -1;
  end

  initial begin : run_read_sum
    wait (active_test == 22);
    test_read_sum();
    active_test = -1;
  end

  initial begin : run_read_reset_race
    wait (active_test == 23);
    test_read_reset_race();
    active_test = -1;
  end

  initial begin : run_read_axi_reset_sweep
    wait (active_test == 24);
    test_read_axi_reset_sweep();
    active_test = -1;
  end

  initial begin : run_read_axi_reset_fall
    wait (active_test == 25);
    test_read_axi_reset_fall();
    active_test = -1;
  end

  initial begin : run_seq_wrap
    wait (active_test == 26);
    test_seq_wrap();
    active_test = -1;
  end

  initial begin : run_park_add_set_full
    wait (active_test == 27);
    test_park_add_set_full();
    active_test = -1;
  end

  initial begin : run_add_order_reuse
    wait (active_test == 28);
    test_add_order_reuse();
    active_test = -1;
  end

  initial begin : run_add_over_tomb
    wait (active_test == 29);
    test_add_over_tomb();
    active_test = -1;
  end

  initial begin : run_axi_reset_valids
    wait (active_test == 30);
    test_axi_reset_valids();
    active_test = -1;
  end

  initial begin : run_replace_keep_id
    wait (active_test == 31);
    test_replace_keep_id();
    active_test = -1;
  end

  initial begin : run_covered_delete
    wait (active_test == 32);
    test_covered_delete();
    active_test = -1;
  end

  initial begin : run_snapshot_passed
    wait (active_test == 33);
    test_snapshot_passed();
    active_test = -1;
  end

  initial begin : run_start_serial
    wait (active_test == 34);
    test_start_serial();
    active_test = -1;
  end

  initial begin : run_replay_fields
    wait (active_test == 35);
    test_replay_fields();
    active_test = -1;
  end

  initial begin : run_axi_reset_min
    wait (active_test == 36);
    test_axi_reset_min();
    active_test = -1;
  end

  initial begin : run_covered_add_snapshot_way
    wait (active_test == 37);
    test_covered_add_snapshot_way();
    active_test = -1;
  end

  initial begin : run_covered_add_replay
    wait (active_test == 38);
    test_covered_add_replay();
    active_test = -1;
  end

  initial begin : run_covered_add_normal
    wait (active_test == 39);
    test_covered_add_normal();
    active_test = -1;
  end

  initial begin : run_order_skips_tomb
    wait (active_test == 40);
    test_order_skips_tomb();
    active_test = -1;
  end

  initial begin : run_order_takes_tomb
    wait (active_test == 41);
    test_order_takes_tomb();
    active_test = -1;
  end

  initial begin : run_reuse_set_full
    wait (active_test == 42);
    test_reuse_set_full();
    active_test = -1;
  end

  initial begin : run_record_takes_tomb
    wait (active_test == 43);
    test_record_takes_tomb();
    active_test = -1;
  end

  initial begin : run_record_takes_tomb_passed
    wait (active_test == 44);
    test_record_takes_tomb_passed();
    active_test = -1;
  end

  initial begin : run_reuse_record_takes_tomb
    wait (active_test == 45);
    test_reuse_record_takes_tomb();
    active_test = -1;
  end

  initial begin : run_add_keeps_mark
    wait (active_test == 46);
    test_add_keeps_mark();
    active_test = -1;
  end

  // Both resets between two tests of one run
  task automatic restart_unit();
    stray_on     = 1'b0;
    ready_mode   = READY_ALWAYS;
    msg_queue.delete();
    snap_queue.delete();
    held_records.delete();
    hold_records = 1'b0;
    logging      = 1'b0;
    measure      = 1'b0;
    stall_watch  = 1'b0;
    axi_random_ready = 1'b0;
    feed = new(rng, 48'd1000);
    @(negedge clk);
    phase_checks  = 1'b0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (24) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (6) @(posedge clk);
    phase_checks = 1'b1;
    expect_reg(REG_ID, ID_VALUE, "ID after the restart between tests");
    wait_state(STATE_NORMAL, 1000);
  endtask

  // +test= takes one test or several, separated by commas, run one after the other
  initial begin
    int first;
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    model     = new();
    rng       = new(64'(seed) ^ 64'h5A5A_0000_0000_0000);
    ready_rng = new(64'(seed) ^ 64'h0000_A5A5_0000_0000);
    feed      = new(rng, 48'd1000);

    first = 0;
    for (int k = 0; k <= run_name.len(); k++)
      if (k == run_name.len() || run_name[k] == ",") begin
        test_list.push_back(run_name.substr(first, k - 1));
        first = k + 1;
      end
    watchdog_limit = 0;
    foreach (test_list[k]) begin
      if (test_cycles(test_list[k]) == 0) begin
        $display("BENCH FAIL unknown test %s", test_list[k]);
        $finish;
      end
      watchdog_limit += test_cycles(test_list[k]);
    end
    test_name = test_list[0];

    // The mix and its inverse agree
    for (int k = 0; k < 64; k++) begin
      logic [63:0] x;
      x = rng.next();
      if (unmix(mix(x)) != x || mix(unmix(x)) != x)
        fail($sformatf("bench: unmix is not the inverse of mix at %016h", x));
    end

    power_on();
    foreach (test_list[k]) begin
      test_name = test_list[k];
      if (k > 0)
        restart_unit();
      run_test(test_name);
    end
    conclude();
  end

endmodule
