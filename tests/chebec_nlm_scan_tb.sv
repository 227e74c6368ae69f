`timescale 1ns/1ps

module chebec_nlm_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 64;
  localparam int MACROS = 12;
  localparam int CAPTURES = 4;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [63:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tlast;
  logic m_out_tuser;
  logic s_cur_tready;
  logic s_prv_tready;
  logic mbist_done;
  logic [11:0] mbist_fail;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH + EXTRA_BITS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int longest;
  int total_wrong;
  longint test_mode_edges;
  logic [31:0] random_state;

  chebec_nlm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_cur_tdata(64'd0),
    .s_cur_tvalid(1'b0),
    .s_cur_tready(s_cur_tready),
    .s_cur_tlast(1'b0),
    .s_cur_tuser(2'b00),
    .s_prv_tdata(64'd0),
    .s_prv_tvalid(1'b0),
    .s_prv_tready(s_prv_tready),
    .s_prv_tlast(1'b0),
    .s_prv_tuser(1'b0),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(1'b1),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "no usable +length%0d", chain);
      end
      invert[chain] = 1'b0;
      if ($test$plusargs($sformatf("invert%0d", chain))) begin
        invert[chain] = 1'b1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // pattern: a random run, then all ones and all zeros to catch stuck bits
    random_state = 32'h2545f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 2 * longest + EXTRA_BITS; bit_index++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        pattern[chain][bit_index] = random_state[0];
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        pattern[chain][longest + bit_index] = 1'b1;
        pattern[chain][longest + 16 + bit_index] = 1'b0;
      end
    end

    // shift mode, reset released at the pin
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;

    // bit k enters at rising edge k and should leave after exactly length edges
    for (int edge_index = 0; edge_index < 2 * longest + EXTRA_BITS; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = edge_index - length[chain];
        if (sent >= 0 && sent < longest + EXTRA_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][sent] ^ invert[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = sent;
            end
          end
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    // capture with test_mode high after loading ones, then random states; the test port of every macro stays at rest
    for (int capture = 0; capture < CAPTURES; capture++) begin
      for (int edge_index = 0; edge_index < longest; edge_index++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          random_state = random_state ^ (random_state << 13);
          random_state = random_state ^ (random_state >> 17);
          random_state = random_state ^ (random_state << 5);
          scan_in[chain] = capture == 0 ? 1'b1 : random_state[0];
        end
      end
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
    end
    repeat (longest) @(negedge clk);
    test_mode_edges = nlm_mbist_monitor_pkg::test_mode_edges;
    $display("%0d captures, %0d macros monitored, %0d macro edges in test mode, %0d monitor errors", CAPTURES,
             nlm_mbist_monitor_pkg::monitors, test_mode_edges, nlm_mbist_monitor_pkg::errors);

    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, first wrong bit %0d", chain, length[chain],
               compared[chain], wrong[chain], first_wrong[chain]);
      total_wrong += wrong[chain];
      if (compared[chain] == 0) begin
        total_wrong++;
      end
    end
    if (total_wrong == 0 && nlm_mbist_monitor_pkg::monitors == MACROS && nlm_mbist_monitor_pkg::errors == 0 &&
        test_mode_edges >= longint'(MACROS) * (CAPTURES + 1) * longest) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
