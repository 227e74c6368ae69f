`timescale 1ns/1ps

package nlm_mbist_monitor_pkg;

  int monitors;
  longint edges;
  longint bist_edges;
  longint bist_changes;
  longint test_mode_edges;
  longint errors;

  // a bench asks every macro for its test port at rest with -> probe, and for its functional port too with probe_all
  event probe;
  bit probe_all;
  int probed;
  int probe_errors;

  function automatic void summary();
    if (errors == 0) begin
      $display("MBIST MONITOR PASS: %0d macros, %0d edges, %0d with A_BIST_EN high, %0d changes of A_BIST_EN, %0d edges in test mode",
               monitors, edges, bist_edges, bist_changes, test_mode_edges);
    end else begin
      $display("MBIST MONITOR FAIL: %0d errors at %0d macros", errors, monitors);
    end
  endfunction

endpackage

module nlm_mbist_monitor (
  input logic clk,
  input logic bist_clk,
  input logic rst_n,
  input logic test_mode,
  input logic enable,
  input logic bist_enable,
  input logic bist_select,
  input logic bist_write,
  input logic bist_read
);
  import nlm_mbist_monitor_pkg::*;

  localparam int REPORT_LIMIT = 10;

  string macro;
  int index;
  int reported;
  longint edge_count;
  bit armed;
  logic last_select;
  logic last_access;

  initial begin
    macro = $sformatf("%m");
    macro = macro.substr(0, macro.len() - 17);
    index = monitors;
    monitors++;
    reported = 0;
    edge_count = 0;
    armed = 1'b0;
    last_select = 1'b0;
    last_access = 1'b0;
  end

  // every error counts, the first few of each macro are printed
  function automatic void report(string message);
    errors++;
    reported++;
    if (reported <= REPORT_LIMIT) begin
      $error("%s: %s", macro, message);
    end
  endfunction

  // pins as the macro samples them, before the edge
  always @(posedge clk) begin
    logic select;
    logic access;
    edge_count++;
    edges++;
    select = $sampled(bist_select);
    access = $sampled(enable) !== 1'b0 || $sampled(bist_enable) !== 1'b0;

    // the first reset arms the checks, which stop while rst_n is low
    if ($sampled(rst_n) === 1'b0) begin
      armed = 1'b1;
    end else if (armed && $sampled(rst_n) === 1'b1) begin
      if ($isunknown(select)) begin
        report($sformatf("A_BIST_EN unknown at edge %0d (%0t ps)", edge_count, $time));
      end else if (select !== last_select) begin
        bist_changes++;
        if (access || last_access) begin
          report($sformatf("memory enable high at edge %0d (%0t ps) or the edge before, where A_BIST_EN changes to %b",
                           edge_count, $time, select));
        end
      end
      if (select === 1'b1) begin
        bist_edges++;
      end
    end
    last_select = select;
    last_access = access;

    if ($sampled(test_mode) === 1'b1) begin
      test_mode_edges++;
      if ($sampled(bist_select) !== 1'b0 || $sampled(bist_enable) !== 1'b0) begin
        report($sformatf("A_BIST_EN %b and A_BIST_MEN %b at edge %0d (%0t ps) in test mode", $sampled(bist_select),
                         $sampled(bist_enable), edge_count, $time));
      end
    end
  end

  // test mode gates the test port at once, between edges too
  always @(negedge clk) begin
    if (test_mode === 1'b1 && (bist_select !== 1'b0 || bist_enable !== 1'b0)) begin
      report($sformatf("A_BIST_EN %b and A_BIST_MEN %b at %0t ps in test mode", bist_select, bist_enable, $time));
    end
  end

  // both clock pins on one net
  always @(clk or bist_clk) begin
    #0.001;
    if (bist_clk !== clk) begin
      report($sformatf("A_BIST_CLK %b and A_CLK %b differ at %0t ps", bist_clk, clk, $time));
    end
  end

  // at rest: no enable, and no unknown on the test port's controls
  always @(probe) begin
    probed++;
    if (bist_select !== 1'b0 || bist_enable !== 1'b0 || (probe_all && enable !== 1'b0) ||
        $isunknown({bist_write, bist_read})) begin
      probe_errors++;
      report($sformatf("test port not at rest at %0t ps: A_MEN %b A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
                       $time, enable, bist_select, bist_enable, bist_write, bist_read));
    end
  end

  final begin
    if (index == 0) begin
      summary();
    end
  end

endmodule

// the macro's own pins serve RTL and flat netlists alike, and the block's ports are found upwards by module name
bind RM_IHPSG13_1P_256x48_c2_bm_bist nlm_mbist_monitor u_mbist_monitor (
  .clk(A_CLK),
  .bist_clk(A_BIST_CLK),
  .rst_n(chebec_nlm.rst_n),
  .test_mode(chebec_nlm.test_mode),
  .enable(A_MEN),
  .bist_enable(A_BIST_MEN),
  .bist_select(A_BIST_EN),
  .bist_write(A_BIST_WEN),
  .bist_read(A_BIST_REN)
);
