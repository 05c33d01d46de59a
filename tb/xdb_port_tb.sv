// ---------------------------------------------------------------
// xdb_port_tb.sv  Port partition bench for the error report rule
// ---------------------------------------------------------------
`timescale 1ns/1ps

module xdb_port_tb;

  localparam int CLASSES        = 3;
  localparam int ADVERTISED     = 16;
  localparam int READY_LIMIT    = 32;
  localparam int QUIET_LIMIT    = 8;
  localparam int RESET_CYCLES   = 64;
  localparam int WATCHDOG_NS    = 20000;
  localparam logic [7:0] DOMAIN = 8'h2C;

  // ---------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------
  bit   clock_on = 0;
  logic clk      = 1'b0;
  logic rst_n    = 1'b0;

  initial begin
    wait (clock_on);
    forever #0.5 clk = ~clk;
  end

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------
  logic         s_ig_valid   = 1'b0;
  logic [1:0]   s_ig_class   = '0;
  logic [127:0] s_ig_hdr     = '0;
  logic [31:0]  s_ig_desc    = '0;
  logic [2:0]   s_ig_credit;
  logic         s_eg_valid;
  logic [1:0]   s_eg_class;
  logic [127:0] s_eg_hdr;
  logic [31:0]  s_eg_desc;
  logic [2:0]   s_eg_credit  = '0;
  logic         s_bridge_ready;
  logic         s_tl_ready   = 1'b1;
  logic         n_ig_valid;
  logic [1:0]   n_ig_class;
  logic [191:0] n_ig_hdr;
  logic [2:0]   n_ig_credit  = '0;
  logic         n_eg_valid   = 1'b0;
  logic [1:0]   n_eg_class   = '0;
  logic [191:0] n_eg_hdr     = '0;
  logic [2:0]   n_eg_credit;
  logic         n_bridge_ready;
  logic         n_xbar_ready = 1'b1;
  logic         cfg_valid    = 1'b0;
  logic [3:0]   cfg_target   = '0;
  logic [7:0]   cfg_index    = '0;
  logic [63:0]  cfg_wdata    = '0;
  logic [15:0]  evt_strobe;
  logic         err_valid;
  logic [4:0]   err_code;
  logic [63:0]  err_hdr;
  logic         scan_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [3:0]   scan_in      = '0;
  logic [3:0]   scan_out;

  xdb_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_ig_valid     (s_ig_valid),
    .s_ig_class     (s_ig_class),
    .s_ig_hdr       (s_ig_hdr),
    .s_ig_desc      (s_ig_desc),
    .s_ig_credit    (s_ig_credit),
    .s_eg_valid     (s_eg_valid),
    .s_eg_class     (s_eg_class),
    .s_eg_hdr       (s_eg_hdr),
    .s_eg_desc      (s_eg_desc),
    .s_eg_credit    (s_eg_credit),
    .s_bridge_ready (s_bridge_ready),
    .s_tl_ready     (s_tl_ready),
    .n_ig_valid     (n_ig_valid),
    .n_ig_class     (n_ig_class),
    .n_ig_hdr       (n_ig_hdr),
    .n_ig_credit    (n_ig_credit),
    .n_eg_valid     (n_eg_valid),
    .n_eg_class     (n_eg_class),
    .n_eg_hdr       (n_eg_hdr),
    .n_eg_credit    (n_eg_credit),
    .n_bridge_ready (n_bridge_ready),
    .n_xbar_ready   (n_xbar_ready),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .evt_strobe     (evt_strobe),
    .err_valid      (err_valid),
    .err_code       (err_code),
    .err_hdr        (err_hdr),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------
  int    cycle;
  bit    failed;
  string phase = "power-up";

  bit    south_up, north_up;
  int    ingress_credits [CLASSES];
  int    egress_credits  [CLASSES];
  int    south_returns   [CLASSES];
  int    north_returns   [CLASSES];

  bit    stream_on;
  bit    south_stream = 1;
  bit    unlisted;
  int    last_error_cycle;
  int    error_cycles;
  int    stream_cycles;
  int    ingress_sent, egress_sent;
  int    ingress_failed, egress_failed;
  int    codes_seen [32];

  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog after %0d ns in %s", WATCHDOG_NS, phase));
  end

  // ---------------------------------------------------------------
  // Headers
  // ---------------------------------------------------------------
  function automatic logic [7:0] unlisted_type();
    logic [7:0] fmt_type;
    do fmt_type = 8'($urandom);
    while (fmt_type inside {8'h40, 8'h60, 8'h00, 8'h20, 8'h0A, 8'h4A});
    return fmt_type;
  endfunction

  function automatic logic [127:0] posted_header(bit bad_type);
    logic [7:0]  fmt_type;
    logic [63:0] address;
    fmt_type = bad_type ? unlisted_type() : ($urandom_range(1) ? 8'h60 : 8'h40);
    address  = {$urandom, $urandom} & ~64'h3;
    return {fmt_type, 10'($urandom), 8'($urandom), 6'($urandom),
            16'($urandom), 10'($urandom), 6'd0, address};
  endfunction

  // ---------------------------------------------------------------
  // Rule check and partner bookkeeping at the rising edge
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    bit was_up;
    cycle++;

    if (cycle > 2 && err_valid === 1'b0 && (err_code !== '0 || err_hdr !== '0))
      fail($sformatf("err_valid 0 with err_code %h err_hdr %h (%s)",
                     err_code, err_hdr, phase));

    if (cycle > 2 && err_valid === 1'b1) begin
      error_cycles++;
      last_error_cycle = cycle;
      codes_seen[err_code]++;
    end
    if (cycle > 2) begin
      ingress_failed += int'(evt_strobe[2] === 1'b1) + int'(evt_strobe[4] === 1'b1);
      egress_failed  += int'(evt_strobe[3] === 1'b1) + int'(evt_strobe[5] === 1'b1);
    end
    if (stream_on)
      stream_cycles++;

    // South edge
    if (south_up)
      for (int c = 0; c < CLASSES; c++) begin
        if (s_ig_credit[c] === 1'b1)
          ingress_credits[c]++;
        if (s_eg_valid === 1'b1 && s_eg_class == c)
          south_returns[c]++;
      end
    was_up   = south_up;
    south_up = s_bridge_ready === 1'b1 && s_tl_ready === 1'b1;
    for (int c = 0; c < CLASSES; c++)
      if (!south_up) begin
        ingress_credits[c] = 0;
        south_returns[c]   = 0;
      end else if (!was_up)
        south_returns[c]   = ADVERTISED;

    // North edge
    if (north_up)
      for (int c = 0; c < CLASSES; c++) begin
        if (n_eg_credit[c] === 1'b1)
          egress_credits[c]++;
        if (n_ig_valid === 1'b1 && n_ig_class == c)
          north_returns[c]++;
      end
    was_up   = north_up;
    north_up = n_bridge_ready === 1'b1 && n_xbar_ready === 1'b1;
    for (int c = 0; c < CLASSES; c++)
      if (!north_up) begin
        egress_credits[c] = 0;
        north_returns[c]  = 0;
      end else if (!was_up)
        north_returns[c]  = ADVERTISED;
  end

  // ---------------------------------------------------------------
  // Partner drive after the falling edge
  // ---------------------------------------------------------------
  always @(negedge clk) begin
    s_ig_valid = 1'b0;
    n_eg_valid = 1'b0;

    // Posted stream, south
    if (stream_on && south_stream && south_up && ingress_credits[0] > 0) begin
      ingress_credits[0]--;
      s_ig_valid = 1'b1;
      s_ig_class = 2'd0;
      s_ig_hdr   = posted_header(unlisted);
      s_ig_desc  = $urandom;
      ingress_sent++;
    end

    // Posted stream, north
    if (stream_on && north_up && egress_credits[0] > 0) begin
      egress_credits[0]--;
      n_eg_valid = 1'b1;
      n_eg_class = 2'd0;
      n_eg_hdr   = {DOMAIN, 8'($urandom), 8'd0, 2'd0, 6'd0,
                    posted_header(unlisted), 32'($urandom)};
      egress_sent++;
    end

    // Credit pulses
    for (int c = 0; c < CLASSES; c++) begin
      s_eg_credit[c] = south_up && south_returns[c] > 0;
      if (s_eg_credit[c])
        south_returns[c]--;
      n_ig_credit[c] = north_up && north_returns[c] > 0;
      if (n_ig_credit[c])
        north_returns[c]--;
    end
  end

  // ---------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------
  task automatic wait_ready();
    int waited = 0;
    do begin
      @(negedge clk);
      if (++waited > READY_LIMIT)
        fail($sformatf("ready levels still 0 %0d cycles into %s", READY_LIMIT, phase));
    end while (!(south_up && north_up));
  endtask

  task automatic run_stream(string name, int cycles);
    phase = name;
    repeat (cycles) @(negedge clk);
  endtask

  // Refuse to reset a quiet port, because the rule can only be broken
  // while checks are failing.
  task automatic expect_errors();
    if (cycle - last_error_cycle > QUIET_LIMIT)
      fail($sformatf("no error reported in the %0d cycles before %s",
                     QUIET_LIMIT, phase));
  endtask

  task automatic enable_port();
    @(negedge clk);
    cfg_valid  = 1'b1;
    cfg_target = 4'd6;
    cfg_index  = '0;
    cfg_wdata  = (64'(DOMAIN) << 8) | 64'd1;
    @(negedge clk);
    cfg_valid  = 1'b0;
    cfg_wdata  = '0;
    unlisted   = 1;
  endtask

  task automatic functional_reset(string name);
    phase = name;
    expect_errors();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n    = 1'b1;
    unlisted = 0;
    wait_ready();
  endtask

  // Hold rst_n low across exactly one rising edge.
  task automatic scan_reset(string name);
    phase = name;
    expect_errors();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n    = 1'b1;
    unlisted = 0;
    wait_ready();
  endtask

  function automatic int stream_length();
    return 96 + $urandom_range(31);
  endfunction

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    int unsigned seed = 1;
    bit          scan_only;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_only = $test$plusargs("scan_reset_only");

    // Power-up
    #2 clock_on = 1;
    repeat (RESET_CYCLES + 16) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    stream_on = 1;

    // Functional mode
    if (!scan_only) begin
      run_stream("disabled stream", stream_length());
      functional_reset("functional reset 1");
      run_stream("disabled stream after functional reset 1", stream_length());
      enable_port();

      // Stop the south stream so that egress errors reach err_code,
      // because the ingress check takes priority on err_.
      south_stream = 0;
      run_stream("unlisted stream, north only", stream_length());
      functional_reset("functional reset 2");
      south_stream = 1;
      run_stream("disabled stream after functional reset 2", stream_length());
    end

    // Scan mode
    scan_mode = 1'b1;
    run_stream("disabled stream in scan mode", stream_length());
    scan_reset("scan reset 1");
    run_stream("disabled stream after scan reset 1", stream_length());
    enable_port();
    run_stream("unlisted stream in scan mode", stream_length());
    scan_reset("scan reset 2");
    run_stream("disabled stream after scan reset 2", stream_length());

    // Drain
    stream_on = 0;
    run_stream("drain", 32);

    $display("seed %0d: %0d cycles, err_valid in %0d of %0d stream cycles",
             seed, cycle, error_cycles, stream_cycles);
    $display("headers sent: %0d south, %0d north", ingress_sent, egress_sent);
    $display("disabled or unsupported: %0d ingress, %0d egress", ingress_failed, egress_failed);
    foreach (codes_seen[code])
      if (codes_seen[code] > 0)
        $display("err_code %h: %0d", code, codes_seen[code]);
    if (2 * error_cycles < stream_cycles)
      fail("err_valid was 1 in fewer than half of the stream cycles");
    $display("BENCH PASS");
    $finish;
  end

endmodule
