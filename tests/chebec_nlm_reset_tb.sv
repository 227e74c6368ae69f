`timescale 1ns/1ps

module chebec_nlm_reset_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int RESET_CYCLES = 4;
  localparam int SYNC_CYCLES = 2;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 4;
  localparam int RUN_CYCLES = 600;
  localparam int MACROS = 12;
  localparam int SELFTEST_CYCLES = 1000;
  localparam int HELD_CYCLES = 5400;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [63:0] s_cur_tdata;
  logic s_cur_tvalid;
  logic s_cur_tready;
  logic s_cur_tlast;
  logic [1:0] s_cur_tuser;
  logic [63:0] s_prv_tdata;
  logic s_prv_tvalid;
  logic s_prv_tready;
  logic s_prv_tlast;
  logic s_prv_tuser;
  logic [63:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tready;
  logic m_out_tlast;
  logic m_out_tuser;
  logic mbist_start;
  logic mbist_done;
  logic [11:0] mbist_fail;

  logic [25:0] controls;
  logic checking;
  logic in_reset;
  int cycle;
  int unknown_cycles;
  int busy_cycles;
  int output_beats;
  int first_unknown;
  int result_cycles;
  int probes;
  int bist_edges;

  chebec_nlm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_cur_tdata(s_cur_tdata),
    .s_cur_tvalid(s_cur_tvalid),
    .s_cur_tready(s_cur_tready),
    .s_cur_tlast(s_cur_tlast),
    .s_cur_tuser(s_cur_tuser),
    .s_prv_tdata(s_prv_tdata),
    .s_prv_tvalid(s_prv_tvalid),
    .s_prv_tready(s_prv_tready),
    .s_prv_tlast(s_prv_tlast),
    .s_prv_tuser(s_prv_tuser),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  assign controls = {mbist_done, mbist_fail, scan_out, s_cur_tready, s_prv_tready, m_out_tvalid, m_out_tlast,
                     m_out_tuser};

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // control outputs, sampled just before each rising edge; the self-test's result is clear with no run
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("cycle %0d: unknown control output, scan_out %b, tready cur %b prv %b, out valid %b last %b user %b, mbist done %b fail %b",
                   cycle, scan_out, s_cur_tready, s_prv_tready, m_out_tvalid, m_out_tlast, m_out_tuser, mbist_done,
                   mbist_fail);
        end
      end
      if (mbist_done !== 1'b0 || mbist_fail !== 12'h000) begin
        result_cycles++;
        $display("cycle %0d: mbist_done %b mbist_fail %b with no complete run", cycle, mbist_done, mbist_fail);
      end
      if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1) begin
        output_beats++;
      end
    end
    if (in_reset && (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0 || m_out_tvalid !== 1'b0)) begin
      busy_cycles++;
      $display("cycle %0d: a handshake output is not low in reset", cycle);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the test port of every macro at rest, and the functional port too with all set
  task automatic probe_macros(bit all);
    nlm_mbist_monitor_pkg::probe_all = all;
    -> nlm_mbist_monitor_pkg::probe;
    #0;
    probes++;
  endtask

  task automatic offer_current(input logic [63:0] data, input logic [1:0] user, input logic last);
    s_cur_tdata <= data;
    s_cur_tuser <= user;
    s_cur_tlast <= last;
    s_cur_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (s_cur_tready !== 1'b1);
    s_cur_tvalid <= 1'b0;
    s_cur_tdata <= 'x;
    s_cur_tuser <= 'x;
    s_cur_tlast <= 1'bx;
  endtask

  initial begin
    cycle = 0;
    unknown_cycles = 0;
    busy_cycles = 0;
    output_beats = 0;
    first_unknown = -1;
    result_cycles = 0;
    probes = 0;
    checking = 1'b0;
    in_reset = 1'b0;

    // idle controls, data unknown as a source may leave it
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    s_cur_tvalid = 1'b0;
    s_cur_tdata = 'x;
    s_cur_tuser = 'x;
    s_cur_tlast = 1'bx;
    s_prv_tvalid = 1'b0;
    s_prv_tdata = 'x;
    s_prv_tuser = 1'bx;
    s_prv_tlast = 1'bx;
    m_out_tready = 1'b1;
    mbist_start = 1'b0;

    // reset of the minimum length from an unknown state
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk);
    @(negedge clk);
    in_reset = 1'b0;
    checking = 1'b1;
    probe_macros(1'b1);
    $display("reset held %0d cycles, released at cycle %0d, checks from cycle %0d", RESET_CYCLES, cycle - SYNC_CYCLES, cycle);

    // a spatial-only frame right after the release
    offer_current((64'(16) << 32) | (64'(HEIGHT) << 16) | 64'(WIDTH), 2'b10, 1'b1);
    for (int row = 0; row < HEIGHT; row++) begin
      for (int beat = 0; beat < WIDTH / 4; beat++) begin
        offer_current({4{6'd0, 10'(100 + 37 * row + 11 * beat)}}, {1'b0, row == 0 && beat == 0}, beat == WIDTH / 4 - 1);
      end
    end

    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    probe_macros(1'b0);

    // a self-test run cut by reset, which drops every memory enable at once
    mbist_start = 1'b1;
    bist_edges = int'(nlm_mbist_monitor_pkg::bist_edges);
    repeat (SELFTEST_CYCLES) @(negedge clk);
    bist_edges = int'(nlm_mbist_monitor_pkg::bist_edges) - bist_edges;
    if (s_cur_tready !== 1'b0 || bist_edges < MACROS * (SELFTEST_CYCLES - 10)) begin
      $display("self-test run not under way: s_cur_tready %b, %0d macro edges with A_BIST_EN high", s_cur_tready,
               bist_edges);
      busy_cycles++;
    end
    rst_n = 1'b0;
    #1;
    in_reset = 1'b1;
    checking = 1'b0;
    probe_macros(1'b1);
    if (mbist_done !== 1'b0 || mbist_fail !== 12'h000) begin
      $display("mbist_done %b mbist_fail %b just after rst_n fell", mbist_done, mbist_fail);
      result_cycles++;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk);
    @(negedge clk);
    in_reset = 1'b0;
    checking = 1'b1;

    // mbist_start held high through the reset is no rise
    for (int held = 0; held < HELD_CYCLES; held++) begin
      @(negedge clk);
      probe_macros(1'b0);
    end
    mbist_start = 1'b0;
    @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output, %0d output beats of %0d, %0d probes of %0d macros",
             cycle, unknown_cycles, output_beats, WIDTH * HEIGHT / 4, probes, nlm_mbist_monitor_pkg::monitors);
    if (unknown_cycles == 0 && busy_cycles == 0 && result_cycles == 0 && output_beats == WIDTH * HEIGHT / 4 &&
        nlm_mbist_monitor_pkg::monitors == MACROS && nlm_mbist_monitor_pkg::probe_errors == 0 &&
        nlm_mbist_monitor_pkg::probed == MACROS * probes && nlm_mbist_monitor_pkg::errors == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $error("RESET X CHECK FAIL");
    end
    $finish;
  end

endmodule
