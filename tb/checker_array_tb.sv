// ============================================================================
// checker_array_tb.sv : self-checking top-level testbench of checker_array
// ============================================================================
module checker_array_tb;

  // ==========================================================================
  // Bench settings
  // ==========================================================================
  localparam int MAX_ENTRIES     = 65536;
  localparam int MAX_EVENTS      = 16384;
  localparam int CONFIG_WORDS    = 8;
  localparam int DEFAULT_BUDGET  = 150000;
  localparam int POWER_ON_CYCLES = 40;
  localparam int ARM_CYCLES      = 24;
  localparam int QUIET_CYCLES    = 200;
  localparam int LITE_TIMEOUT    = 400;
  localparam int PAIR_HOLD       = 2;
  localparam int ERROR_DRAIN     = 20;
  localparam int GAP_PCT         = 20;
  localparam int ERROR_PCT       = 10;

  // Lite clock edges at which a port may still take a transfer once its
  // reset is seen low, as in the port monitor
  localparam int LITE_ENTRY_EDGES = 4;

  // Detection cycle of a tail PC mismatch in a zero-instruction segment,
  // counted from the cycle in which the last tail record is accepted
  localparam int DETECT_TAIL_PC  = 60;

  // Flops from the comparator to the pins, as the specification lists them
  localparam int LATENCY_FLOPS   = 5;

  // Stimulus opcodes
  localparam logic [7:0] OP_SEND           = 8'h01;
  localparam logic [7:0] OP_CORE_RESET     = 8'h02;
  localparam logic [7:0] OP_LITE_RESET     = 8'h03;
  localparam logic [7:0] OP_LITE_WRITE     = 8'h04;
  localparam logic [7:0] OP_LITE_READ      = 8'h05;
  localparam logic [7:0] OP_WAIT           = 8'h06;
  localparam logic [7:0] OP_WAIT_RETIRE    = 8'h07;
  localparam logic [7:0] OP_ROLLBACK_POINT = 8'h08;
  localparam logic [7:0] OP_MARK_LATENCY   = 8'h09;
  localparam logic [7:0] OP_PERF_CHECK     = 8'h0A;
  localparam logic [7:0] OP_L2_WRITE       = 8'h0B;
  localparam logic [7:0] OP_RATE_START     = 8'h0C;
  localparam logic [7:0] OP_RATE_STOP      = 8'h0D;
  localparam logic [7:0] OP_AXI_MARK       = 8'h0E;
  localparam logic [7:0] OP_AXI_COUNT      = 8'h0F;
  localparam logic [7:0] OP_AXI_LATENCY    = 8'h10;
  localparam logic [7:0] OP_AXI_ORDER      = 8'h11;
  localparam logic [7:0] OP_AXI_LINES      = 8'h12;
  localparam logic [7:0] OP_END            = 8'hFF;

  // Register offsets and reset values
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_ENABLE     = 12'h008;
  localparam logic [11:0] REG_WATCHDOG   = 12'h00C;
  localparam logic [11:0] REG_INVALIDATE = 12'h010;
  localparam logic [11:0] REG_BUSY       = 12'h014;
  localparam logic [11:0] REG_ROLLBACK   = 12'h018;
  localparam logic [11:0] REG_COMMITS    = 12'h01C;
  localparam logic [11:0] REG_ROLLBACKS  = 12'h020;
  localparam logic [11:0] REG_PERF       = 12'h024;
  localparam logic [11:0] REG_UNLISTED   = 12'h0FC;

  localparam logic [31:0] ID_VALUE       = 32'h4348_4B10;
  localparam logic [31:0] CONFIG_VALUE   = {16'd0, 8'(chk_pkg::CHECKERS_PER_TILE), 8'(chk_pkg::NUM_CHECKERS)};
  localparam logic [31:0] ENABLE_RESET   = 32'((64'd1 << chk_pkg::NUM_CHECKERS) - 64'd1);
  localparam logic [31:0] WATCHDOG_RESET = 32'h0000_0800;

  localparam logic [1:0] KIND_HEADER = 2'b10;

  // LITE_RESET data bit of a reset with transfers in flight
  localparam int LITE_IN_FLIGHT_BIT = 96;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  logic clk;
  int   cycle = 0;
  int   period_ps;
  bit   lite_edge;

  initial begin
    real period_ns;
    int  high_ps;
    int  low_ps;
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    clk       = 1'b0;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // Cycle n starts at rising edge n. Blocks at a rising edge read the cycle
  // that is ending, blocks at a falling edge the one in progress.
  always @(posedge clk)
    cycle <= cycle + 1;

  // Lite clock edges are the even rising edges
  function automatic bit lite_aligned();
    return (cycle % 2) == 0;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n;
  logic         lite_rst_n;
  logic         lite_phase;
  logic         scan_en;
  logic [chk_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [chk_pkg::SCAN_CHAINS-1:0] scan_out;

  logic         log_valid;
  logic [127:0] log_data;
  logic         log_ready;

  logic         retire_commit;
  logic         retire_rollback;
  logic [15:0]  retire_segment;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rid;

  logic         lite_awvalid;
  logic         lite_awready;
  logic [11:0]  lite_awaddr;
  logic         lite_wvalid;
  logic         lite_wready;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic         lite_bvalid;
  logic         lite_bready;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid;
  logic         lite_arready;
  logic [11:0]  lite_araddr;
  logic         lite_rvalid;
  logic         lite_rready;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;

  checker_array dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_rst_n      (lite_rst_n),
    .lite_phase      (lite_phase),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .log_valid       (log_valid),
    .log_data        (log_data),
    .log_ready       (log_ready),
    .retire_commit   (retire_commit),
    .retire_rollback (retire_rollback),
    .retire_segment  (retire_segment),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rid         (axi_rid),
    .lite_awvalid    (lite_awvalid),
    .lite_awready    (lite_awready),
    .lite_awaddr     (lite_awaddr),
    .lite_wvalid     (lite_wvalid),
    .lite_wready     (lite_wready),
    .lite_wdata      (lite_wdata),
    .lite_wstrb      (lite_wstrb),
    .lite_bvalid     (lite_bvalid),
    .lite_bready     (lite_bready),
    .lite_bresp      (lite_bresp),
    .lite_arvalid    (lite_arvalid),
    .lite_arready    (lite_arready),
    .lite_araddr     (lite_araddr),
    .lite_rvalid     (lite_rvalid),
    .lite_rready     (lite_rready),
    .lite_rdata      (lite_rdata),
    .lite_rresp      (lite_rresp)
  );

  // ==========================================================================
  // L2 model and monitors
  // ==========================================================================
  int unsigned axi_seed;
  int          axi_latency_min;
  int          axi_latency_max;
  int          axi_gap_pct;
  int          axi_error_pct;
  bit          axi_interleave;

  logic         l2_write_enable;
  logic [11:0]  l2_write_index;
  logic [127:0] l2_write_data;

  int l2_errors;
  int l2_bursts;

  l2_read_slave u_l2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rid         (axi_rid),
    .seed            (axi_seed),
    .latency_min     (axi_latency_min),
    .latency_max     (axi_latency_max),
    .gap_pct         (axi_gap_pct),
    .error_pct       (axi_error_pct),
    .interleave      (axi_interleave),
    .write_enable    (l2_write_enable),
    .write_index     (l2_write_index),
    .write_data      (l2_write_data),
    .errors          (l2_errors),
    .bursts          (l2_bursts)
  );

  bit          monitor_active;
  int          events_seen;
  int          commits_seen;
  int          rollbacks_seen;
  int          last_rollback_cycle;
  logic [31:0] last_rollback_entry;
  int          retire_errors;

  retire_monitor u_retire (
    .clk                 (clk),
    .cycle               (cycle),
    .active              (monitor_active),
    .retire_commit       (retire_commit),
    .retire_rollback     (retire_rollback),
    .retire_segment      (retire_segment),
    .events_seen         (events_seen),
    .commits_seen        (commits_seen),
    .rollbacks_seen      (rollbacks_seen),
    .last_rollback_cycle (last_rollback_cycle),
    .last_rollback_entry (last_rollback_entry),
    .errors              (retire_errors)
  );

  bit checks_armed;
  bit phase_check;
  bit unknown_check;
  int port_errors;

  port_monitor u_ports (
    .clk                   (clk),
    .cycle                 (cycle),
    .lite_edge             (lite_edge),
    .armed                 (checks_armed),
    .phase_check           (phase_check),
    .unknown_check         (unknown_check),
    .rst_n                 (rst_n),
    .lite_rst_n            (lite_rst_n),
    .log_valid             (log_valid),
    .log_ready             (log_ready),
    .retire_commit         (retire_commit),
    .retire_rollback       (retire_rollback),
    .retire_segment        (retire_segment),
    .axi_arvalid           (axi_arvalid),
    .axi_araddr            (axi_araddr),
    .axi_arid              (axi_arid),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .lite_awvalid          (lite_awvalid),
    .lite_awready          (lite_awready),
    .lite_wready           (lite_wready),
    .lite_bvalid           (lite_bvalid),
    .lite_bready           (lite_bready),
    .lite_bresp            (lite_bresp),
    .lite_arvalid          (lite_arvalid),
    .lite_arready          (lite_arready),
    .lite_rvalid           (lite_rvalid),
    .lite_rready           (lite_rready),
    .lite_rdata            (lite_rdata),
    .lite_rresp            (lite_rresp),
    .errors                (port_errors)
  );

  // ==========================================================================
  // Failures and verdict
  // ==========================================================================
  int    bench_errors = 0;
  string first_reason = "";
  bit    run_finished = 1'b0;

  task automatic fail(input string message);
    if (bench_errors == 0)
      first_reason = message;
    bench_errors = bench_errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int total_errors();
    return bench_errors + l2_errors + retire_errors + port_errors;
  endfunction

  // Figures
  int rate_windows      = 0;
  int rate_valid_cycles = 0;
  int rate_accepted     = 0;
  bit rate_active       = 1'b0;
  int ipc_lowest        = -1;
  int latency_highest   = -1;
  int records_accepted  = 0;

  task automatic finish_run();
    string reason;
    if (run_finished)
      return;
    run_finished = 1'b1;

    $display("FIGURE cycles %0d", cycle);
    if (rate_windows > 0) begin
      if (rate_valid_cycles == 0)
        fail("link rate window saw no cycle with log_valid high");
      else
        $display("FIGURE link_rate_pct %0d", rate_accepted * 100 / rate_valid_cycles);
    end
    if (ipc_lowest >= 0)
      $display("FIGURE checker_ipc_pct %0d", ipc_lowest);
    if (latency_highest >= 0)
      $display("FIGURE rollback_latency_cycles %0d", latency_highest);

    $display("BENCH summary: %0d records accepted, %0d commits, %0d rollbacks, %0d AXI4 bursts",
             records_accepted, commits_seen, rollbacks_seen, l2_bursts);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_reason != "")
        reason = first_reason;
      else if (retire_errors > 0)
        reason = "retire events differ from the expected list";
      else if (port_errors > 0)
        reason = "a port rule was broken";
      else
        reason = "the AXI4 read master broke the protocol";
      $display("BENCH FAIL %s (%0d errors)", reason, total_errors());
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  string test_name;
  string case_dir;
  int    cycle_budget;
  bit    hold_lite_phase = 1'b0;

  logic [159:0] stimulus     [0:MAX_ENTRIES-1];
  logic [31:0]  config_words [0:CONFIG_WORDS-1];
  int           expected_total;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // config.hex holds the cycle budget, the least and most cycles from an
  // AXI4 address handshake to the first data beat, the AXI4 seed and
  // lite_phase_hold, one a line. A missing file or line takes the default.
  task automatic load_case(output bit ok);
    string root;
    int    seed_override;
    ok = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    case_dir = {root, "/", test_name};
    $display("BENCH test %s from %s", test_name, case_dir);

    for (int entry = 0; entry < MAX_ENTRIES; entry++)
      stimulus[entry] = '0;
    for (int word = 0; word < CONFIG_WORDS; word++)
      config_words[word] = 32'hFFFF_FFFF;
    for (int entry = 0; entry < MAX_EVENTS; entry++)
      u_retire.expected[entry] = 32'hFFFF_FFFF;
    for (int word = 0; word < 4096; word++)
      u_l2.memory[word] = '0;

    if (!file_exists({case_dir, "/stimulus.hex"})) begin
      fail({"missing ", case_dir, "/stimulus.hex"});
      return;
    end
    if (!file_exists({case_dir, "/expected.hex"})) begin
      fail({"missing ", case_dir, "/expected.hex"});
      return;
    end
    if (!file_exists({case_dir, "/l2.hex"})) begin
      fail({"missing ", case_dir, "/l2.hex"});
      return;
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/expected.hex"}, u_retire.expected);
    $readmemh({case_dir, "/l2.hex"}, u_l2.memory);
    if (file_exists({case_dir, "/config.hex"}))
      $readmemh({case_dir, "/config.hex"}, config_words);

    expected_total = -1;
    for (int entry = 0; entry < MAX_EVENTS; entry++) begin
      if (expected_total < 0 && u_retire.expected[entry] == 32'hFFFF_FFFF)
        expected_total = entry;
    end
    if (expected_total < 0) begin
      fail("expected.hex has no FFFFFFFF end line");
      return;
    end

    begin
      bit has_end;
      has_end = 1'b0;
      for (int entry = 0; entry < MAX_ENTRIES; entry++)
        if (stimulus[entry][159:152] == OP_END)
          has_end = 1'b1;
      if (!has_end) begin
        fail("stimulus.hex has no END entry");
        return;
      end
    end

    cycle_budget    = config_value(0, DEFAULT_BUDGET);
    axi_latency_min = config_value(1, 1);
    axi_latency_max = config_value(2, 8);
    axi_seed        = config_value(3, 1);
    hold_lite_phase = config_value(4, 0) != 0;
    if (cycle_budget == 0)
      cycle_budget = DEFAULT_BUDGET;
    if (axi_latency_max < axi_latency_min)
      axi_latency_max = axi_latency_min;
    if ($value$plusargs("seed=%d", seed_override))
      axi_seed = seed_override;
    ok = 1'b1;
  endtask

  function automatic int config_value(input int index, input int fallback);
    if (config_words[index] === 32'hFFFF_FFFF || $isunknown(config_words[index]))
      return fallback;
    return int'(config_words[index]);
  endfunction

  // ==========================================================================
  // Retire history for the register checks
  // ==========================================================================
  int commit_cycles [$];
  int rollback_parity_seen [2] = '{0, 0};

  always @(posedge clk) begin
    if (monitor_active && retire_commit === 1'b1 && retire_rollback !== 1'b1)
      commit_cycles.push_back(cycle);
    if (monitor_active && lite_rst_n === 1'b0 && (retire_commit === 1'b1 || retire_rollback === 1'b1))
      events_in_lite_reset = events_in_lite_reset + 1;
    if (monitor_active && retire_rollback === 1'b1)
      rollback_parity_seen[cycle % 2] = rollback_parity_seen[cycle % 2] + 1;
  end

  function automatic int commits_until(input int last_cycle);
    int count;
    count = 0;
    foreach (commit_cycles[index])
      if (commit_cycles[index] <= last_cycle)
        count = count + 1;
    return count;
  endfunction

  function automatic bit commit_near(input int at_cycle);
    foreach (commit_cycles[index])
      if (commit_cycles[index] >= at_cycle - 1 && commit_cycles[index] <= at_cycle + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Lite clock phase
  // ==========================================================================
  bit phase_held = 1'b0;

  initial begin
    lite_edge  = 1'b0;
    lite_phase = 1'b0;
  end

  // lite_clk rises at the clk edges that sample lite_phase high. The value
  // set here is sampled at the coming rising edge (cycle + 1).
  always @(negedge clk) begin
    lite_edge = ((cycle + 1) % 2) == 0;
    if (!phase_held)
      lite_phase = lite_edge;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Every bench thread resumes only at falling edges. The master changes its
  // outputs at the falling edge after a lite clock edge, and a handshake seen
  // there (valid from the bench, ready from the design) completes at the next
  // lite clock edge.
  bit lite_busy    = 1'b0;
  int lite_waiters = 0;
  int lite_threads = 0;

  task automatic lite_acquire();
    lite_waiters = lite_waiters + 1;
    while (lite_busy)
      wait (!lite_busy);
    lite_waiters = lite_waiters - 1;
    lite_busy    = 1'b1;
  endtask

  task automatic lite_release();
    lite_busy = 1'b0;
  endtask

  task automatic lite_align();
    if (!lite_aligned())
      @(negedge clk);
  endtask

  task automatic lite_cycle();
    repeat (2) @(negedge clk);
  endtask

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, output bit ok);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int start;
    ok      = 1'b0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    lite_align();
    start        = cycle;
    lite_awaddr  = addr;
    lite_awvalid = 1'b1;
    lite_wdata   = data;
    lite_wstrb   = 4'hF;
    lite_wvalid  = 1'b1;
    lite_bready  = 1'b1;
    while (!(aw_done && w_done)) begin
      aw_fire = lite_awvalid && (lite_awready === 1'b1);
      w_fire  = lite_wvalid && (lite_wready === 1'b1);
      lite_cycle();
      if (aw_fire) begin
        aw_done      = 1'b1;
        lite_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done      = 1'b1;
        lite_wvalid = 1'b0;
      end
      if (cycle - start > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h not accepted", addr));
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
        lite_bready  = 1'b0;
        return;
      end
    end
    do begin
      b_fire = (lite_bvalid === 1'b1);
      lite_cycle();
      if (!b_fire && cycle - start > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h got no response", addr));
        lite_bready = 1'b0;
        return;
      end
    end while (!b_fire);
    lite_bready = 1'b0;
    ok          = 1'b1;
  endtask

  // accepted is the cycle of the address handshake (the edge that ends it
  // is the lite clock edge at which the register is read)
  task automatic lite_read(input logic [11:0] addr, output logic [31:0] value,
                           output int accepted, output bit ok);
    bit ar_fire;
    bit r_fire;
    int start;
    ok       = 1'b0;
    value    = '0;
    accepted = -1;
    lite_align();
    start        = cycle;
    lite_araddr  = addr;
    lite_arvalid = 1'b1;
    lite_rready  = 1'b1;
    do begin
      ar_fire = (lite_arready === 1'b1);
      if (ar_fire)
        accepted = cycle + 1;
      lite_cycle();
      if (!ar_fire && cycle - start > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h not accepted", addr));
        lite_arvalid = 1'b0;
        lite_rready  = 1'b0;
        return;
      end
    end while (!ar_fire);
    lite_arvalid = 1'b0;
    do begin
      r_fire = (lite_rvalid === 1'b1);
      value  = lite_rdata;
      lite_cycle();
      if (!r_fire && cycle - start > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h got no data", addr));
        lite_rready = 1'b0;
        return;
      end
    end while (!r_fire);
    lite_rready = 1'b0;
    ok          = 1'b1;
  endtask

  // Two reads with the second address offered as soon as the first is
  // accepted, and read data refused for hold_cycles lite cycles from then.
  // The slave may take the second address at once or only after the first
  // response, but each response must carry its own address's data.
  task automatic lite_read_pair(input logic [11:0] first_addr, input logic [11:0] second_addr,
                                input int hold_cycles, output logic [31:0] first_value,
                                output logic [31:0] second_value, output bit ok);
    bit ar_fire;
    bit r_fire;
    int addresses;
    int responses;
    int held;
    int start;
    ok           = 1'b0;
    first_value  = '0;
    second_value = '0;
    addresses    = 0;
    responses    = 0;
    held         = 0;
    lite_align();
    start        = cycle;
    lite_araddr  = first_addr;
    lite_arvalid = 1'b1;
    lite_rready  = 1'b0;
    while (responses < 2) begin
      ar_fire = lite_arvalid && (lite_arready === 1'b1);
      r_fire  = lite_rready && (lite_rvalid === 1'b1);
      if (r_fire && responses == 0)
        first_value = lite_rdata;
      else if (r_fire)
        second_value = lite_rdata;
      lite_cycle();
      if (ar_fire) begin
        addresses = addresses + 1;
        if (addresses == 1)
          lite_araddr = second_addr;
        else
          lite_arvalid = 1'b0;
      end
      if (r_fire)
        responses = responses + 1;
      if (addresses > 0 && !lite_rready) begin
        held = held + 1;
        if (held > hold_cycles)
          lite_rready = 1'b1;
      end
      if (cycle - start > LITE_TIMEOUT) begin
        fail($sformatf("AXI4-Lite reads of %h and %h gave %0d responses", first_addr, second_addr, responses));
        lite_arvalid = 1'b0;
        lite_rready  = 1'b0;
        return;
      end
    end
    if (addresses != 2)
      fail($sformatf("two AXI4-Lite reads answered with %0d addresses accepted", addresses));
    lite_arvalid = 1'b0;
    lite_rready  = 1'b0;
    ok           = 1'b1;
  endtask

  // Lite reset of `lite_cycles` lite clock cycles, driven on lite edges
  task automatic lite_reset_pulse(input int lite_cycles);
    lite_align();
    lite_rst_n = 1'b0;
    repeat (lite_cycles) lite_cycle();
    lite_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Link sender
  // ==========================================================================
  int rollbacks_passed   = 0;
  int rollbacks_at_reset = 0;
  int registers_due      = 0;
  bit mark_next          = 1'b0;
  bit latency_pending    = 1'b0;
  int marked_cycle       = 0;
  int rollbacks_at_mark  = 0;

  function automatic bit rollback_pending();
    return rollbacks_seen > rollbacks_passed;
  endfunction

  // Offers one record after `idle` cycles with log_valid low. Register
  // records of an accepted header are always sent; any other record is
  // withdrawn as soon as a rollback is seen.
  task automatic send_record(input int idle, input logic [127:0] record, output bit accepted);
    bit finishing;
    bit fire;
    int refused;
    finishing = (registers_due > 0);
    accepted  = 1'b0;
    refused   = 0;

    for (int count = 0; count < idle; count++) begin
      if (!finishing && rollback_pending()) begin
        log_valid = 1'b0;
        return;
      end
      log_valid = 1'b0;
      @(negedge clk);
    end

    do begin
      if (!finishing && rollback_pending()) begin
        log_valid = 1'b0;
        return;
      end
      log_valid = 1'b1;
      log_data  = record;
      fire      = (log_ready === 1'b1);
      if (rate_active) begin
        rate_valid_cycles = rate_valid_cycles + 1;
        if (fire)
          rate_accepted = rate_accepted + 1;
      end
      if (fire && lite_rst_n === 1'b0)
        records_in_lite_reset = records_in_lite_reset + 1;
      if (fire && mark_next) begin
        mark_next         = 1'b0;
        latency_pending   = 1'b1;
        marked_cycle      = cycle;
        rollbacks_at_mark = rollbacks_seen;
      end
      // Ready is held while two or more register records are due, and the
      // last one waits at most one cycle
      if (!fire) begin
        refused = refused + 1;
        if (finishing && registers_due >= 2 && refused == 1)
          fail($sformatf("register record %0d refused", 9 - registers_due));
        if (finishing && registers_due == 1 && refused == 2)
          fail("last register record refused for two cycles");
      end
      @(negedge clk);
    end while (!fire);

    accepted         = 1'b1;
    records_accepted = records_accepted + 1;
    if (registers_due > 0)
      registers_due = registers_due - 1;
    else if (record[127:126] == KIND_HEADER)
      registers_due = 8;
  endtask

  // Rollback latency of the marked record
  always @(negedge clk) begin
    if (latency_pending && rollbacks_seen > rollbacks_at_mark) begin
      int latency;
      latency_pending = 1'b0;
      latency         = last_rollback_cycle - marked_cycle - DETECT_TAIL_PC;
      $display("BENCH rollback at cycle %0d, marked record accepted at cycle %0d, latency %0d",
               last_rollback_cycle, marked_cycle, latency);
      if (latency > latency_highest)
        latency_highest = latency;
      if (latency != LATENCY_FLOPS)
        fail($sformatf("rollback latency %0d cycles, the path has %0d flops", latency, LATENCY_FLOPS));
    end
  end

  // ==========================================================================
  // Runs with their own sequences
  // ==========================================================================
  bit lite_during_core_reset = 1'b0;
  bit lite_reset_in_parallel = 1'b0;
  bit poll_commits           = 1'b0;
  bit stream_ended           = 1'b0;
  int core_reset_start       = -1;
  int core_reset_end         = -1;
  int reads_in_core_reset    = 0;
  int resets_in_burst        = 0;
  bit burst_reset_required   = 1'b0;
  int invalidates_in_burst   = 0;
  bit burst_inval_required   = 1'b0;
  int reads_at_commit        = 0;
  int records_in_lite_reset  = 0;
  int events_in_lite_reset   = 0;
  int early_lite_reset [int];

  // core_reset: AXI4-Lite traffic runs across each core reset. Every transfer
  // must complete, and core-domain registers read inside the reset must read
  // their reset values. The check window starts 8 cycles into the reset, once
  // the synchronized reset has reached the registers.
  task automatic lite_traffic_across_reset(input int reset_cycles);
    int          stop_cycle;
    int          step;
    logic [31:0] value;
    int          accepted;
    bit          ok;
    lite_threads = lite_threads + 1;
    stop_cycle   = cycle + reset_cycles + 40;
    step         = 0;
    while (cycle < stop_cycle) begin
      lite_acquire();
      case (step % 5)
        0: begin
          lite_read(REG_ID, value, accepted, ok);
          if (ok && value !== ID_VALUE)
            fail($sformatf("ID read %h across a core reset", value));
        end
        1: begin
          lite_write(REG_UNLISTED, 32'h0, ok);
        end
        2: begin
          lite_read(REG_COMMITS, value, accepted, ok);
          check_reset_value(REG_COMMITS, value, accepted, ok);
        end
        3: begin
          lite_read(REG_BUSY, value, accepted, ok);
          check_reset_value(REG_BUSY, value, accepted, ok);
        end
        default: begin
          lite_read(REG_ROLLBACKS, value, accepted, ok);
          check_reset_value(REG_ROLLBACKS, value, accepted, ok);
        end
      endcase
      lite_release();
      step = step + 1;
      lite_cycle();
    end
    lite_threads = lite_threads - 1;
  endtask

  task automatic check_reset_value(input logic [11:0] addr, input logic [31:0] value,
                                   input int accepted, input bit ok);
    if (ok && core_reset_start >= 0 && accepted >= core_reset_start + 8 &&
        (core_reset_end < 0 || accepted < core_reset_end)) begin
      reads_in_core_reset = reads_in_core_reset + 1;
      if (value !== 32'h0)
        fail($sformatf("register %h reads %h inside a core reset", addr, value));
    end
  endtask

  // lite_reset: the lite reset runs beside the link traffic, and the caller
  // holds the AXI4-Lite port for it. The first access is made in the first
  // lite cycle after the release. Because the divider loads lite_phase while
  // the lite reset is asserted, lite_phase follows the lite clock during
  // every lite reset and is held, where the case asks for it, only between
  // them.
  task automatic lite_reset_beside_traffic(input int lite_cycles, input logic [127:0] record);
    logic [31:0] value;
    int          accepted;
    bit          ok;
    phase_held = 1'b0;
    lite_cycle();
    if (record[LITE_IN_FLIGHT_BIT]) begin
      lite_reset_in_flight(lite_cycles, record);
      phase_held = hold_lite_phase;
      lite_release();
      lite_threads = lite_threads - 1;
      return;
    end
    lite_reset_pulse(lite_cycles);
    lite_read(REG_ENABLE, value, accepted, ok);
    if (ok && value !== ENABLE_RESET)
      fail($sformatf("ENABLE reads %h after a lite reset", value));
    lite_read(REG_WATCHDOG, value, accepted, ok);
    if (ok && value !== WATCHDOG_RESET)
      fail($sformatf("WATCHDOG reads %h after a lite reset", value));
    phase_held = hold_lite_phase;
    lite_release();
    lite_threads = lite_threads - 1;
  endtask

  // lite_reset with transfers in flight: a WATCHDOG write and an ID read are
  // accepted and their responses held, then an ENABLE write and a CONFIG
  // read are offered behind them, and the reset is asserted. The master
  // keeps the unaccepted ones offered into the reset, which the AXI4
  // protocol does not ask of it, so that a port that accepts in reset is
  // seen. It drops them one lite cycle before the release and makes a write
  // and a read in the first lite cycle after it.
  task automatic lite_reset_in_flight(input int lite_cycles, input logic [127:0] record);
    int          start;
    int          records_before;
    int          events_before;
    int          taken_in_entry;
    logic [2:0]  offered_at_reset;
    bit          aw_fire;
    bit          w_fire;
    bit          ar_fire;
    bit          b_fire;
    bit          r_fire;
    bit          write_accepted;
    bit          read_accepted;
    bit          write_answered;
    bit          read_answered;
    logic [31:0] read_data;
    logic [31:0] value;
    int          accepted;
    bit          ok;

    lite_align();
    start = cycle;

    // Write accepted, response held
    lite_awaddr  = REG_WATCHDOG;
    lite_wdata   = record[31:0];
    lite_wstrb   = 4'hF;
    lite_awvalid = 1'b1;
    lite_wvalid  = 1'b1;
    lite_bready  = 1'b0;
    while ((lite_awvalid || lite_wvalid || lite_bvalid !== 1'b1) && cycle - start <= LITE_TIMEOUT) begin
      aw_fire = lite_awvalid && (lite_awready === 1'b1);
      w_fire  = lite_wvalid && (lite_wready === 1'b1);
      lite_cycle();
      if (aw_fire)
        lite_awvalid = 1'b0;
      if (w_fire)
        lite_wvalid = 1'b0;
    end

    // Read accepted, response held
    lite_araddr  = REG_ID;
    lite_arvalid = 1'b1;
    lite_rready  = 1'b0;
    while ((lite_arvalid || lite_rvalid !== 1'b1) && cycle - start <= LITE_TIMEOUT) begin
      ar_fire = lite_arvalid && (lite_arready === 1'b1);
      lite_cycle();
      if (ar_fire)
        lite_arvalid = 1'b0;
    end
    if (lite_awvalid || lite_wvalid || lite_arvalid || lite_bvalid !== 1'b1 || lite_rvalid !== 1'b1) begin
      fail("AXI4-Lite write and read before the lite reset not accepted with their responses held");
      lite_awvalid = 1'b0;
      lite_wvalid  = 1'b0;
      lite_arvalid = 1'b0;
      return;
    end

    // Second write and read offered behind the held responses. A slave may
    // take them, which only turns them into accepted transfers.
    lite_awaddr  = REG_ENABLE;
    lite_wdata   = record[63:32];
    lite_awvalid = 1'b1;
    lite_wvalid  = 1'b1;
    lite_araddr  = REG_CONFIG;
    lite_arvalid = 1'b1;
    aw_fire = (lite_awready === 1'b1);
    w_fire  = (lite_wready === 1'b1);
    ar_fire = (lite_arready === 1'b1);
    lite_cycle();
    if (aw_fire)
      lite_awvalid = 1'b0;
    if (w_fire)
      lite_wvalid = 1'b0;
    if (ar_fire)
      lite_arvalid = 1'b0;
    offered_at_reset = {lite_awvalid, lite_wvalid, lite_arvalid};

    // Reset with all four in flight. From the entry edges on, no handshake
    // may complete and neither held response may be taken.
    records_before = records_in_lite_reset;
    events_before  = events_in_lite_reset;
    taken_in_entry = 0;
    lite_rst_n     = 1'b0;
    for (int edge_count = 1; edge_count <= lite_cycles; edge_count++) begin
      aw_fire = lite_awvalid && (lite_awready === 1'b1);
      w_fire  = lite_wvalid && (lite_wready === 1'b1);
      ar_fire = lite_arvalid && (lite_arready === 1'b1);
      b_fire  = lite_bready && (lite_bvalid === 1'b1);
      r_fire  = lite_rready && (lite_rvalid === 1'b1);
      if (aw_fire || w_fire || ar_fire) begin
        if (edge_count > LITE_ENTRY_EDGES)
          fail($sformatf("AXI4-Lite transfer accepted at lite edge %0d of a lite reset", edge_count));
        else
          taken_in_entry = taken_in_entry + 1;
      end
      if (b_fire)
        fail($sformatf("write response of a dropped transfer taken at lite edge %0d of a lite reset", edge_count));
      if (r_fire)
        fail($sformatf("read response of a dropped transfer taken at lite edge %0d of a lite reset", edge_count));
      lite_cycle();
      if (aw_fire)
        lite_awvalid = 1'b0;
      if (w_fire)
        lite_wvalid = 1'b0;
      if (ar_fire)
        lite_arvalid = 1'b0;

      // Ready for any response once the port must be closed
      if (edge_count == LITE_ENTRY_EDGES) begin
        lite_bready = 1'b1;
        lite_rready = 1'b1;
      end
      if (edge_count == lite_cycles - 1) begin
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
        lite_arvalid = 1'b0;
      end
    end

    // Release with a write and a read offered at once. Each response must
    // follow its own handshake, so a late answer to a dropped transfer fails.
    lite_rst_n     = 1'b1;
    start          = cycle;
    write_accepted = 1'b0;
    read_accepted  = 1'b0;
    write_answered = 1'b0;
    read_answered  = 1'b0;
    read_data      = '0;
    lite_awaddr    = REG_ENABLE;
    lite_wdata     = record[95:64];
    lite_awvalid   = 1'b1;
    lite_wvalid    = 1'b1;
    lite_bready    = 1'b1;
    lite_araddr    = REG_WATCHDOG;
    lite_arvalid   = 1'b1;
    lite_rready    = 1'b1;
    while (!(write_answered && read_answered) && cycle - start <= LITE_TIMEOUT) begin
      aw_fire = lite_awvalid && (lite_awready === 1'b1);
      w_fire  = lite_wvalid && (lite_wready === 1'b1);
      ar_fire = lite_arvalid && (lite_arready === 1'b1);
      b_fire  = (lite_bvalid === 1'b1);
      r_fire  = (lite_rvalid === 1'b1);
      if (b_fire && !write_accepted)
        fail("write response after a lite reset before the first write was accepted");
      if (r_fire && !read_accepted)
        fail("read response after a lite reset before the first read was accepted");
      if (r_fire)
        read_data = lite_rdata;
      lite_cycle();
      if (aw_fire)
        lite_awvalid = 1'b0;
      if (w_fire)
        lite_wvalid = 1'b0;
      if (ar_fire) begin
        lite_arvalid  = 1'b0;
        read_accepted = 1'b1;
      end
      if (!lite_awvalid && !lite_wvalid)
        write_accepted = 1'b1;
      if (b_fire)
        write_answered = 1'b1;
      if (r_fire)
        read_answered = 1'b1;
    end
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;
    lite_arvalid = 1'b0;
    lite_bready  = 1'b0;
    lite_rready  = 1'b0;
    if (!write_answered)
      fail("AXI4-Lite write in the first lite cycle after a lite reset did not complete");
    if (!read_answered)
      fail("AXI4-Lite read in the first lite cycle after a lite reset did not complete");
    else if (read_data !== WATCHDOG_RESET)
      fail($sformatf("WATCHDOG reads %h after a lite reset that dropped its write of %h", read_data, record[31:0]));

    // The new write took effect, the refused one did not
    lite_read(REG_ENABLE, value, accepted, ok);
    if (ok && value !== {16'd0, record[79:64]})
      fail($sformatf("ENABLE reads %h after the write of %h in the first lite cycle", value, record[95:64]));
    lite_read(REG_ID, value, accepted, ok);
    if (ok && value !== ID_VALUE)
      fail($sformatf("ID reads %h after a lite reset that dropped an ID read", value));

    $display("BENCH lite reset with transfers in flight: AW, W and AR offered at the assertion %b, %0d handshakes in the entry edges",
             offered_at_reset, taken_in_entry);
    $display("BENCH lite reset with transfers in flight: %0d records accepted and %0d retire events during it",
             records_in_lite_reset - records_before, events_in_lite_reset - events_before);
    if (records_in_lite_reset == records_before)
      fail("no record accepted during the lite reset with transfers in flight");
    if (events_in_lite_reset == events_before)
      fail("no retire event during the lite reset with transfers in flight");
  endtask

  // lite_cause: COMMITS is read back to back for the whole run. Each value
  // must lie between the commits seen at the pins two cycles before and two
  // cycles after the read, and some read must fall within a cycle of a
  // commit.
  task automatic commit_poller();
    logic [31:0] value;
    int          accepted;
    bit          ok;
    lite_threads = lite_threads + 1;
    while (!stream_ended) begin
      lite_acquire();
      lite_read(REG_COMMITS, value, accepted, ok);
      lite_release();
      if (ok) begin
        while (cycle < accepted + 3)
          @(negedge clk);
        if (int'(value) < commits_until(accepted - 2) || int'(value) > commits_until(accepted + 2))
          fail($sformatf("COMMITS read %0d at cycle %0d, pins show %0d to %0d", value, accepted,
                         commits_until(accepted - 2), commits_until(accepted + 2)));
        if (commit_near(accepted))
          reads_at_commit = reads_at_commit + 1;
      end

      // Leave the port to a waiting stimulus access
      if (lite_waiters > 0)
        lite_cycle();
    end
    lite_threads = lite_threads - 1;
  endtask

  // A lite reset placed right after a run of SEND entries starts that many
  // entries earlier, enough to cover its length, so that link records flow
  // while it is asserted. Its own entry then only waits for it to end.
  task automatic plan_early_lite_resets();
    for (int index = 0; index < MAX_ENTRIES; index++) begin
      if (stimulus[index][159:152] == OP_LITE_RESET) begin
        int lead;
        int start;
        lead  = 2 * int'(stimulus[index][151:128]) + 2;
        start = index;
        while (start > 0 && index - start < lead && stimulus[start - 1][159:152] == OP_SEND)
          start = start - 1;
        if (start < index)
          early_lite_reset[start] = index;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus interpreter
  // ==========================================================================
  int entry_index;
  int bursts_at_mark = 0;
  int lines_checked  = 0;

  function automatic logic [7:0] opcode_at(input int index);
    return stimulus[index][159:152];
  endfunction

  // Finish the checkpoint in progress, then skip to the next rollback point
  task automatic follow_rollback();
    bit accepted;
    mark_next = 1'b0;
    while (registers_due > 0) begin
      if (opcode_at(entry_index) == OP_END) begin
        fail("stimulus ends inside a checkpoint");
        return;
      end
      if (opcode_at(entry_index) == OP_SEND) begin
        send_record(int'(stimulus[entry_index][151:128]), stimulus[entry_index][127:0], accepted);
        if (!accepted) begin
          fail("register record of an accepted header was withdrawn");
          return;
        end
      end
      entry_index = entry_index + 1;
    end
    log_valid = 1'b0;
    while (opcode_at(entry_index) != OP_ROLLBACK_POINT && opcode_at(entry_index) != OP_END)
      entry_index = entry_index + 1;
    if (opcode_at(entry_index) == OP_ROLLBACK_POINT) begin
      rollbacks_passed = rollbacks_passed + 1;
      entry_index      = entry_index + 1;
    end
  endtask

  task automatic run_core_reset(input int reset_cycles);
    log_valid = 1'b0;
    if (lite_during_core_reset) begin
      fork
        lite_traffic_across_reset(reset_cycles);
      join_none
      repeat (4) @(negedge clk);
    end
    rst_n              = 1'b0;
    rollbacks_at_reset = rollbacks_seen;
    commit_cycles.delete();
    core_reset_start   = cycle;
    if (u_l2.queued > 0)
      resets_in_burst = resets_in_burst + 1;
    core_reset_end     = -1;
    registers_due      = 0;
    mark_next          = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n          = 1'b1;
    core_reset_end = cycle;
  endtask

  int started_resets [int];

  task automatic start_lite_reset(input int lite_cycles, input logic [127:0] record);
    lite_acquire();
    lite_threads = lite_threads + 1;
    fork
      lite_reset_beside_traffic(lite_cycles, record);
    join_none
  endtask

  task automatic run_lite_reset(input int lite_cycles, input logic [127:0] record);
    if (lite_reset_in_parallel) begin
      if (!started_resets.exists(entry_index))
        start_lite_reset(lite_cycles, record);
    end else if (record[LITE_IN_FLIGHT_BIT]) begin
      fail("a lite reset with transfers in flight runs only beside link traffic");
    end else begin
      log_valid = 1'b0;
      lite_acquire();
      phase_held = 1'b0;
      lite_cycle();
      lite_reset_pulse(lite_cycles);
      phase_held = hold_lite_phase;
      lite_release();
    end
  endtask

  task automatic run_lite_read(input logic [11:0] addr, input logic [127:0] record);
    logic [31:0] value;
    logic [31:0] mask;
    int          accepted;
    bit          ok;
    mask = record[63:32];
    lite_acquire();
    lite_read(addr, value, accepted, ok);
    lite_release();
    if (!ok)
      return;
    if ((value & mask) !== record[31:0])
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, value, record[31:0], mask));

    // The cause of a rollback is visible only here. A core reset clears it.
    if (addr == REG_ROLLBACK && rollbacks_seen > rollbacks_at_reset) begin
      if (mask[3:0] == 4'hF && value[3:0] !== last_rollback_entry[27:24])
        fail($sformatf("ROLLBACK cause %0d, expected list gives %0d for the last rollback",
                       value[3:0], last_rollback_entry[27:24]));
      if (mask[31:16] == 16'hFFFF && value[31:16] !== last_rollback_entry[15:0])
        fail($sformatf("ROLLBACK segment %0d, expected list gives %0d",
                       value[31:16], last_rollback_entry[15:0]));
    end
  endtask

  // The span can never be shorter than one cycle per instruction. Where the
  // entry asks for the full rate, it must not be longer either.
  task automatic run_perf_check(input int instructions, input bit full_rate);
    logic [31:0] value;
    int          accepted;
    bit          ok;
    int          expected_count;
    int          retired;
    int          span;
    lite_acquire();
    lite_read(REG_PERF, value, accepted, ok);
    lite_release();
    if (!ok)
      return;
    retired        = int'(value[31:16]);
    span           = int'(value[15:0]);
    expected_count = (instructions > 32'hFFFF) ? 32'hFFFF : instructions;
    $display("BENCH PERF %0d instructions in %0d cycles", retired, span);
    if (retired != expected_count)
      fail($sformatf("PERF counts %0d instructions, expected %0d", retired, expected_count));
    if (span == 0)
      fail("PERF gives zero cycles");
    else if (ipc_lowest < 0 || retired * 100 / span < ipc_lowest)
      ipc_lowest = retired * 100 / span;
    if (retired == expected_count && retired < 32'hFFFF && span < retired - 1)
      fail($sformatf("PERF gives %0d cycles for %0d instructions, more than one a cycle", span, retired));
    if (full_rate && span > retired)
      fail($sformatf("PERF gives %0d cycles for %0d instructions, below one a cycle", span, retired));
  endtask

  task automatic run_end();
    int quiet_start;
    int events_then;
    log_valid    = 1'b0;
    stream_ended = 1'b1;
    while (events_seen < expected_total || lite_threads > 0)
      @(negedge clk);
    events_then = events_seen;
    quiet_start = cycle;
    while (cycle < quiet_start + QUIET_CYCLES)
      @(negedge clk);
    if (events_seen != events_then)
      fail("retire events after the last expected one");
    if (latency_pending)
      fail("no rollback followed the latency-marked record");
    if (mark_next)
      fail("MARK_LATENCY with no record after it");
    if (burst_inval_required && invalidates_in_burst == 0)
      fail("no invalidate was written while an AXI4 burst was outstanding");
    if (burst_reset_required && resets_in_burst == 0)
      fail("no core reset fell while an AXI4 burst was outstanding");
    if (lite_during_core_reset && reads_in_core_reset == 0)
      fail("no core-domain register read fell inside a core reset");
    if (lite_reset_in_parallel) begin
      $display("BENCH during lite resets: %0d records accepted, %0d retire events",
               records_in_lite_reset, events_in_lite_reset);
      if (records_in_lite_reset + events_in_lite_reset == 0)
        fail("no link or retire traffic during a lite reset");
    end
    if (poll_commits) begin
      if (reads_at_commit == 0)
        fail("no COMMITS read fell within a cycle of a commit");
      if (rollback_parity_seen[0] == 0 || rollback_parity_seen[1] == 0)
        fail($sformatf("rollbacks did not fall on both lite clock phases (%0d even, %0d odd)",
                       rollback_parity_seen[0], rollback_parity_seen[1]));
    end
    finish_run();
  endtask

  // The bursts since the mark must be the first line, then the second, and
  // the second address may only be accepted after the first line's last beat
  task automatic check_axi_order(input logic [31:0] first, input logic [31:0] second);
    int bursts;
    bursts = l2_bursts - bursts_at_mark;
    if (bursts != 2 || bursts_at_mark + 2 > u_l2.LOG_DEPTH) begin
      fail($sformatf("%0d AXI4 bursts since the mark, expected lines %h then %h", bursts, first, second));
      return;
    end
    if (u_l2.log_addr[bursts_at_mark] !== first || u_l2.log_addr[bursts_at_mark + 1] !== second) begin
      fail($sformatf("AXI4 bursts for %h then %h, expected %h then %h", u_l2.log_addr[bursts_at_mark],
                     u_l2.log_addr[bursts_at_mark + 1], first, second));
      return;
    end
    $display("BENCH line %h accepted at cycle %0d, last beat at %0d; line %h accepted at cycle %0d", first,
             u_l2.log_accept[bursts_at_mark], u_l2.log_last[bursts_at_mark], second,
             u_l2.log_accept[bursts_at_mark + 1]);
    if (u_l2.log_last[bursts_at_mark] < 0 || u_l2.log_accept[bursts_at_mark + 1] <= u_l2.log_last[bursts_at_mark])
      fail($sformatf("line %h requested before the last beat of line %h", second, first));
  endtask

  // The next bursts since the mark, in order, against the lines of the entry
  task automatic check_axi_lines(input int count, input logic [127:0] record);
    for (int lane = 0; lane < count && lane < 4; lane++) begin
      int          index;
      logic [31:0] expected;
      index    = bursts_at_mark + lines_checked;
      expected = record[32 * lane +: 32];
      lines_checked = lines_checked + 1;
      if (index >= l2_bursts || index >= u_l2.LOG_DEPTH) begin
        fail($sformatf("burst %0d since the mark missing, expected line %h", lines_checked - 1, expected));
        return;
      end
      if (u_l2.log_addr[index] !== expected) begin
        fail($sformatf("burst %0d since the mark is for line %h, expected %h", lines_checked - 1,
                       u_l2.log_addr[index], expected));
        return;
      end
    end
  endtask

  task automatic run_stream();
    entry_index = 0;
    forever begin
      logic [7:0]   opcode;
      int           argument;
      logic [127:0] record;
      bit           accepted;
      bit           ok;

      opcode = opcode_at(entry_index);
      if (rollback_pending() && opcode != OP_END) begin
        follow_rollback();
        continue;
      end
      if (early_lite_reset.exists(entry_index) && !started_resets.exists(early_lite_reset[entry_index])) begin
        started_resets[early_lite_reset[entry_index]] = 1;
        start_lite_reset(int'(stimulus[early_lite_reset[entry_index]][151:128]),
                         stimulus[early_lite_reset[entry_index]][127:0]);
      end
      argument = int'(stimulus[entry_index][151:128]);
      record   = stimulus[entry_index][127:0];
      if (opcode != OP_SEND)
        log_valid = 1'b0;

      case (opcode)
        OP_SEND: begin
          send_record(argument, record, accepted);
          if (!accepted)
            continue;
        end
        OP_CORE_RESET: run_core_reset(argument);
        OP_LITE_RESET: run_lite_reset(argument, record);
        OP_LITE_WRITE: begin
          if (argument[11:0] == REG_INVALIDATE && record[0] && u_l2.queued > 0)
            invalidates_in_burst = invalidates_in_burst + 1;
          lite_acquire();
          lite_write(argument[11:0], record[31:0], ok);
          lite_release();
        end
        OP_LITE_READ: run_lite_read(argument[11:0], record);
        OP_WAIT: begin
          for (int count = 0; count < argument && !rollback_pending(); count++)
            @(negedge clk);
        end
        OP_WAIT_RETIRE: begin
          while (events_seen < argument && !rollback_pending())
            @(negedge clk);
        end
        OP_ROLLBACK_POINT: begin
          while (!rollback_pending())
            @(negedge clk);
          rollbacks_passed = rollbacks_passed + 1;
        end
        OP_MARK_LATENCY: mark_next = 1'b1;
        OP_PERF_CHECK: run_perf_check(argument, record[0]);
        OP_L2_WRITE: begin
          if (argument >= 4096) begin
            fail($sformatf("L2_WRITE to word %0d, beyond the L2 model", argument));
          end else begin
            l2_write_enable = 1'b1;
            l2_write_index  = argument[11:0];
            l2_write_data   = record;
            @(negedge clk);
            l2_write_enable = 1'b0;
          end
        end
        OP_RATE_START: rate_active = 1'b1;
        OP_AXI_MARK: begin
          bursts_at_mark = l2_bursts;
          lines_checked  = 0;
        end
        OP_AXI_LINES: check_axi_lines(argument, record);
        OP_AXI_COUNT: begin
          int bursts;
          bursts = l2_bursts - bursts_at_mark;
          if (bursts < int'(record[31:0]) || bursts > int'(record[63:32]))
            fail($sformatf("%0d AXI4 bursts since the mark, expected %0d to %0d",
                           bursts, record[31:0], record[63:32]));
        end
        OP_AXI_LATENCY: begin
          axi_latency_min = int'(record[31:0]);
          axi_latency_max = int'(record[63:32]);
        end
        OP_AXI_ORDER: check_axi_order(record[31:0], record[63:32]);
        OP_RATE_STOP: begin
          rate_active  = 1'b0;
          rate_windows = rate_windows + 1;
        end
        OP_END: begin
          run_end();
          return;
        end
        default: begin
          fail($sformatf("unknown opcode %h at stimulus entry %0d", opcode, entry_index));
          finish_run();
          return;
        end
      endcase
      entry_index = entry_index + 1;
    end
  endtask

  // ==========================================================================
  // Power-on and run
  // ==========================================================================
  task automatic check_constant_registers();
    logic [31:0] value;
    int          accepted;
    bit          ok;
    logic [31:0] second;
    lite_acquire();
    lite_read_pair(REG_ID, REG_CONFIG, PAIR_HOLD, value, second, ok);
    if (ok && value !== ID_VALUE)
      fail($sformatf("ID reads %h after power-on", value));
    if (ok && second !== CONFIG_VALUE)
      fail($sformatf("CONFIG reads %h, expected %h", second, CONFIG_VALUE));
    lite_read(REG_ID, value, accepted, ok);
    if (ok && value !== ID_VALUE)
      fail($sformatf("ID reads %h after a pair of reads", value));
    lite_release();
  endtask

  initial begin
    bit ok;

    rst_n           = 1'b0;
    lite_rst_n      = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    log_valid       = 1'b0;
    log_data        = '0;
    lite_awvalid    = 1'b0;
    lite_awaddr     = '0;
    lite_wvalid     = 1'b0;
    lite_wdata      = '0;
    lite_wstrb      = 4'h0;
    lite_bready     = 1'b0;
    lite_arvalid    = 1'b0;
    lite_araddr     = '0;
    lite_rready     = 1'b0;
    l2_write_enable = 1'b0;
    l2_write_index  = '0;
    l2_write_data   = '0;
    monitor_active  = 1'b0;
    checks_armed    = 1'b0;
    phase_check     = 1'b0;
    unknown_check   = 1'b0;
    cycle_budget    = DEFAULT_BUDGET;
    axi_seed        = 1;
    axi_latency_min = 1;
    axi_latency_max = 8;
    axi_gap_pct     = GAP_PCT;
    axi_error_pct   = 0;
    axi_interleave  = 1'b0;
    expected_total  = 0;

    load_case(ok);
    if (!ok) begin
      repeat (2) @(negedge clk);
      finish_run();
      wait (1'b0);
    end

    lite_during_core_reset = (test_name == "core_reset");
    lite_reset_in_parallel = (test_name == "lite_reset");
    poll_commits           = (test_name == "lite_cause");
    burst_reset_required   = (test_name == "last_free");
    burst_inval_required   = (test_name == "cache_ways");
    if (lite_reset_in_parallel)
      plan_early_lite_resets();

    // The random run also interleaves the two IDs' beats and answers some
    // beats with SLVERR
    axi_interleave = (test_name == "random");
    axi_error_pct  = (test_name == "random") ? ERROR_PCT : 0;

    // Both resets from power-on, long enough for the lite clock divider to
    // load its phase. The ports are judged only once the reset has reached
    // them.
    repeat (ARM_CYCLES) @(negedge clk);
    checks_armed = 1'b1;
    repeat (POWER_ON_CYCLES - ARM_CYCLES) @(negedge clk);
    lite_align();
    rst_n          = 1'b1;
    lite_rst_n     = 1'b1;
    monitor_active = 1'b1;
    phase_check    = 1'b1;
    unknown_check  = 1'b1;

    check_constant_registers();

    if (poll_commits) begin
      fork
        commit_poller();
      join_none
    end

    run_stream();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    int first_error_cycle;
    first_error_cycle = -1;
    forever begin
      @(negedge clk);
      if (total_errors() > 0 && first_error_cycle < 0)
        first_error_cycle = cycle;
      if (first_error_cycle >= 0 && cycle >= first_error_cycle + ERROR_DRAIN) begin
        finish_run();
      end
      if (cycle > cycle_budget && cycle_budget > 0) begin
        fail($sformatf("watchdog: no END within %0d cycles (stimulus entry %0d, %0d of %0d events)",
                       cycle_budget, entry_index, events_seen, expected_total));
        finish_run();
      end
    end
  end

endmodule
