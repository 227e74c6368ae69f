module nlm_quiet_monitor
  import nlm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input patch_t [4:0] reference,
  input patch_t [4:0] candidate,
  input window_command_t command
);

  patch_t [4:0] last_reference;
  patch_t [4:0] last_candidate;
  window_command_t last_command;
  longint cycles;
  longint changes;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (cycles > 1 && (reference !== last_reference || candidate !== last_candidate ||
                         command.late !== last_command.late || command.cycle !== last_command.cycle ||
                         command.late_column !== last_command.late_column)) begin
        changes++;
      end
    end
    last_reference <= reference;
    last_candidate <= candidate;
    last_command <= command;
  end

  final begin
    if (changes > 0) begin
      $error("previous-frame lane operands changed in %0d of %0d cycles", changes, cycles);
    end else begin
      $display("QUIET PASS: previous-frame lane operands held for %0d cycles", cycles);
    end
  end

endmodule

bind chebec_nlm nlm_quiet_monitor u_quiet_monitor (
  .clk(clk),
  .rst_n(reset_n),
  .reference({g_lane[9].u_lane.ref_patch, g_lane[8].u_lane.ref_patch, g_lane[7].u_lane.ref_patch,
              g_lane[6].u_lane.ref_patch, g_lane[5].u_lane.ref_patch}),
  .candidate({g_lane[9].u_lane.cand_patch, g_lane[8].u_lane.cand_patch, g_lane[7].u_lane.cand_patch,
              g_lane[6].u_lane.cand_patch, g_lane[5].u_lane.cand_patch}),
  .command(command[1])
);
