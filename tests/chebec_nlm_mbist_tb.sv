`timescale 1ns/1ps

module chebec_nlm_mbist_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int MACROS = 12;
  localparam int DONE_EDGE = 5129;
  localparam int RESULT_EDGE = 5128;
  localparam int SELECT_FIRST = 4;
  localparam int SELECT_LAST = 5127;
  localparam int ACCESS_FIRST = 6;
  localparam int ACCESS_LAST = 5125;
  localparam int OPERATIONS = 5120;
  localparam int BACKGROUND_EDGE = 2400;
  localparam int HELD_EDGES = 5300;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK_0 = 1;
  localparam int FAULT_STUCK_1 = 2;
  localparam int FAULT_RISE = 3;
  localparam int FAULT_FALL = 4;
  localparam int FAULT_ADDRESS = 5;
  localparam int FAULT_COUPLING = 6;

  logic clk;
  logic rst_n;
  logic [7:0] scan_out;
  logic s_cur_tready;
  logic s_prv_tready;
  logic [63:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tlast;
  logic m_out_tuser;
  logic mbist_start;
  logic mbist_done;
  logic [11:0] mbist_fail;

  chebec_nlm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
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
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  string fault_name;
  int fault_kind;
  int errors;
  longint cycle;
  longint start_edge;
  longint return_edge;

  // fault site, at one macro at a time
  int fault_macro;
  int fault_address;
  int fault_bit;
  logic fault_value;
  int other_address;
  int other_bit;
  logic other_rise;

  // test port of every macro, per run
  longint select_first [MACROS];
  longint select_last [MACROS];
  longint access_first [MACROS];
  longint access_last [MACROS];
  int accesses [MACROS];
  int functional_accesses [MACROS];
  int selects_after_return [MACROS];
  int accesses_after_return [MACROS];

  // words left in the arrays: zero after the solid background, the checkerboard after the whole run
  event check_background;
  bit checkerboard;
  int background_errors [MACROS];

  // sites: addresses 0 and 255 and bits 0 and 47 among them
  int site_address [MACROS] = '{0, 255, 1, 128, 127, 254, 85, 170, 2, 64, 200, 17};
  int site_bit [MACROS] = '{0, 47, 24, 23, 1, 46, 12, 35, 47, 0, 30, 17};
  int aggressor_address [MACROS] = '{255, 0, 254, 3, 128, 1, 170, 85, 200, 2, 64, 90};
  int aggressor_bit [MACROS] = '{47, 0, 23, 24, 46, 1, 35, 12, 0, 47, 17, 30};

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report(string message);
    errors++;
    $error("%s: %s", fault_name, message);
  endfunction

  // fault models on the behavioural array, applied after the macro has taken its edge
`define MACRO dut.g_frame[frame].u_line_buffer.g_macro[macro].u_sram.u_macro
`define ARRAY `MACRO.i_SRAM_1P_behavioral_bm_bist.memory
  for (genvar frame = 0; frame < 2; frame++) begin : g_frame
    for (genvar macro = 0; macro < 6; macro++) begin : g_macro
      localparam int INDEX = 6 * frame + macro;
      logic old_cell;
      logic old_other;
      logic [47:0] shared;

      always @(posedge clk) begin
        if (fault_macro == INDEX) begin
          old_cell = `ARRAY[fault_address][fault_bit];
          old_other = `ARRAY[other_address][other_bit];
          #1;
          case (fault_kind)
            FAULT_STUCK_0, FAULT_STUCK_1: begin
              `ARRAY[fault_address][fault_bit] = fault_value;
            end
            FAULT_RISE, FAULT_FALL: begin
              if (old_cell === ~fault_value && `ARRAY[fault_address][fault_bit] === fault_value) begin
                `ARRAY[fault_address][fault_bit] = ~fault_value;
              end
            end
            FAULT_ADDRESS: begin
              if (`ARRAY[fault_address] !== shared) begin
                shared = `ARRAY[fault_address];
              end else begin
                shared = `ARRAY[other_address];
              end
              `ARRAY[fault_address] = shared;
              `ARRAY[other_address] = shared;
            end
            FAULT_COUPLING: begin
              if (old_other === ~other_rise && `ARRAY[other_address][other_bit] === other_rise) begin
                `ARRAY[fault_address][fault_bit] = fault_value;
              end
            end
            default: begin
            end
          endcase
        end
      end

      // test port and functional port as the macro samples them; cycle still counts the edge before
      always @(posedge clk) begin
        if (start_edge > 0 && cycle + 1 >= start_edge) begin
          if (`MACRO.A_BIST_EN === 1'b1) begin
            if (select_first[INDEX] < 0) begin
              select_first[INDEX] = cycle + 1;
            end
            select_last[INDEX] = cycle + 1;
          end
          if (`MACRO.A_BIST_MEN === 1'b1) begin
            if (access_first[INDEX] < 0) begin
              access_first[INDEX] = cycle + 1;
            end
            access_last[INDEX] = cycle + 1;
            accesses[INDEX]++;
          end
          if (cycle + 1 >= start_edge + 2 && `MACRO.A_MEN !== 1'b0) begin
            functional_accesses[INDEX]++;
          end
          if (return_edge > 0 && cycle + 1 > return_edge) begin
            selects_after_return[INDEX] += `MACRO.A_BIST_EN === 1'b1;
            accesses_after_return[INDEX] += `MACRO.A_BIST_MEN === 1'b1;
          end
        end
      end

      always @(check_background) begin
        background_errors[INDEX] = 0;
        for (int address = 0; address < 256; address++) begin
          for (int bit_index = 0; bit_index < 48; bit_index++) begin
            if (`ARRAY[address][bit_index] !== (checkerboard && (address + bit_index) % 2 == 1)) begin
              background_errors[INDEX]++;
            end
          end
        end
      end

      // the second address of an address fault starts as the first
      always @(fault_macro) begin
        if (fault_macro == INDEX && fault_kind == FAULT_ADDRESS) begin
          shared = `ARRAY[fault_address];
          `ARRAY[other_address] = shared;
        end
      end
    end
  end

`undef ARRAY
`undef MACRO

  task automatic place_fault(int macro);
    fault_address = site_address[macro];
    fault_bit = site_bit[macro];
    other_address = site_address[macro];
    other_bit = site_bit[macro];
    other_rise = 1'b1;
    case (fault_kind)
      FAULT_STUCK_0: fault_value = 1'b0;
      FAULT_STUCK_1: fault_value = 1'b1;
      FAULT_RISE: fault_value = 1'b1;
      FAULT_FALL: fault_value = 1'b0;
      FAULT_ADDRESS: other_address = site_address[macro] ^ (1 << (macro % 8));
      FAULT_COUPLING: begin
        other_address = aggressor_address[macro];
        other_bit = aggressor_bit[macro];
        other_rise = macro % 2 == 0;
        fault_value = macro / 2 % 2 == 0;
      end
      default: begin
      end
    endcase
    fault_macro = fault_kind == FAULT_NONE ? -1 : macro;
    #0;
  endtask

  // one run from the rise of mbist_start at edge S, sampled low again at edge F = S + stop_offset
  // With restart_offset set, mbist_start is sampled high again from F + restart_offset on, for HELD_EDGES edges past
  // E + 1, and that rise must not be taken. Values are read at the falling edge, after the rising edge that loaded
  // them.
  task automatic self_test(int stop_offset, logic [11:0] expected, string label, int restart_offset = -1);
    longint stop;
    longint last_edge;
    longint ready_low_first;
    int ready_low_edges;
    return_edge = 0;
    for (int index = 0; index < MACROS; index++) begin
      select_first[index] = -1;
      select_last[index] = -1;
      access_first[index] = -1;
      access_last[index] = -1;
      accesses[index] = 0;
      functional_accesses[index] = 0;
      selects_after_return[index] = 0;
      accesses_after_return[index] = 0;
    end
    @(negedge clk);
    start_edge = cycle + 1;
    stop = start_edge + stop_offset;
    mbist_start = 1'b1;

    // every edge to the return: result cleared at S+1 and loaded at S+5128, done from S+5129 to F, inputs stopped
    // to E, which is F+1, or F+5 for an abandoned run, with the output idle
    return_edge = stop + (stop_offset >= DONE_EDGE ? 1 : 5);
    last_edge = return_edge + 1 + (restart_offset >= 0 ? HELD_EDGES : 0);
    ready_low_first = -1;
    ready_low_edges = 0;
    while (cycle < last_edge) begin
      if (cycle == stop - 1) begin
        mbist_start = 1'b0;
      end
      if (restart_offset >= 0 && cycle == stop + restart_offset - 1) begin
        mbist_start = 1'b1;
      end
      @(negedge clk);
      if (stop_offset >= DONE_EDGE && (cycle == start_edge + BACKGROUND_EDGE || cycle == start_edge + DONE_EDGE)) begin
        checkerboard = cycle == start_edge + DONE_EDGE;
        -> check_background;
        #0;
        for (int index = 0; index < MACROS; index++) begin
          if (index != fault_macro && background_errors[index] != 0) begin
            report($sformatf("%s: macro %0d holds %0d bits off the %s background after edge S+%0d", label, index,
                             background_errors[index], checkerboard ? "checkerboard" : "solid", cycle - start_edge));
          end
        end
      end
      if (mbist_done !== (stop_offset >= DONE_EDGE && cycle >= start_edge + DONE_EDGE && cycle <= stop)) begin
        report($sformatf("%s: mbist_done %b after edge S+%0d", label, mbist_done, cycle - start_edge));
      end
      if (cycle >= start_edge + 1 &&
          mbist_fail !== (stop_offset >= RESULT_EDGE && cycle >= start_edge + RESULT_EDGE ? expected : 12'h000)) begin
        report($sformatf("%s: mbist_fail %b after edge S+%0d", label, mbist_fail, cycle - start_edge));
      end
      if (cycle >= start_edge + 1 && cycle <= return_edge && (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0)) begin
        report($sformatf("%s: an input port ready after edge S+%0d", label, cycle - start_edge));
      end
      if (cycle > return_edge && s_cur_tready !== 1'b1) begin
        if (ready_low_first < 0) begin
          ready_low_first = cycle;
        end
        ready_low_edges++;
      end
    end
    if (ready_low_edges != 0) begin
      report($sformatf("%s: s_cur_tready low after edge E+%0d, %0d of the %0d edges checked", label,
                       ready_low_first - return_edge, ready_low_edges, last_edge - return_edge));
    end

    // the documented edges at every macro, for a complete run
    for (int index = 0; index < MACROS; index++) begin
      if (functional_accesses[index] != 0) begin
        report($sformatf("%s: macro %0d functional port enabled at %0d edges of the run", label, index,
                         functional_accesses[index]));
      end
      if (stop >= start_edge + DONE_EDGE &&
          (select_first[index] != start_edge + SELECT_FIRST || select_last[index] != start_edge + SELECT_LAST ||
           access_first[index] != start_edge + ACCESS_FIRST || access_last[index] != start_edge + ACCESS_LAST ||
           accesses[index] != OPERATIONS)) begin
        report($sformatf("%s: macro %0d A_BIST_EN at S+%0d to S+%0d, %0d operations at S+%0d to S+%0d", label, index,
                         select_first[index] - start_edge, select_last[index] - start_edge, accesses[index],
                         access_first[index] - start_edge, access_last[index] - start_edge));
      end
      if (stop < start_edge + DONE_EDGE && select_last[index] > stop + 4) begin
        report($sformatf("%s: macro %0d A_BIST_EN high at S+%0d, after F+4", label, index,
                         select_last[index] - start_edge));
      end
      if (stop < start_edge + DONE_EDGE && access_last[index] > stop + 2) begin
        report($sformatf("%s: macro %0d operation at S+%0d, after F+2", label, index, access_last[index] - start_edge));
      end
      if (selects_after_return[index] != 0 || accesses_after_return[index] != 0) begin
        report($sformatf("%s: macro %0d A_BIST_EN high at %0d edges and %0d operations after edge E, so a run started",
                         label, index, selects_after_return[index], accesses_after_return[index]));
      end
    end
    mbist_start = 1'b0;
    return_edge = 0;
    repeat (8) @(negedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    start_edge = 0;
    fault_macro = -1;
    fault_address = 0;
    fault_bit = 0;
    other_address = 0;
    other_bit = 0;
    fault_value = 1'b0;
    other_rise = 1'b1;
    mbist_start = 1'b0;
    if (!$value$plusargs("fault=%s", fault_name)) begin
      fault_name = "none";
    end
    case (fault_name)
      "none": fault_kind = FAULT_NONE;
      "stuck0": fault_kind = FAULT_STUCK_0;
      "stuck1": fault_kind = FAULT_STUCK_1;
      "rise": fault_kind = FAULT_RISE;
      "fall": fault_kind = FAULT_FALL;
      "address": fault_kind = FAULT_ADDRESS;
      "coupling": fault_kind = FAULT_COUPLING;
      default: begin
        $fatal(1, "unknown +fault=%s", fault_name);
      end
    endcase

    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // each macro in turn, its bit alone in the result
    for (int macro = 0; macro < MACROS; macro++) begin
      place_fault(macro);
      self_test(DONE_EDGE + 3 * macro,
                fault_kind == FAULT_NONE ? 12'h000 : 12'(1) << macro,
                $sformatf("macro %0d address %0d bit %0d", macro, fault_address, fault_bit));

      // abandoned runs with the fault still in: at S+5128 the result is loaded without mbist_done, earlier it is not
      if (macro == 0 || macro == MACROS - 1) begin
        self_test(macro == 0 ? RESULT_EDGE : 2000, macro == 0 ? 12'(fault_kind != FAULT_NONE) : 12'h000,
                  $sformatf("macro %0d, abandoned run", macro));
      end
      fault_macro = -1;
      #0;
    end

    // mbist_start high again at the return: not taken until it falls and rises, then a normal run
    // The fault stays in at macro 0, so that a run taken by mistake would also show in mbist_fail.
    place_fault(0);
    self_test(DONE_EDGE + 5, 12'(fault_kind != FAULT_NONE), "complete run, mbist_start high again at F+1", 1);
    self_test(DONE_EDGE, 12'(fault_kind != FAULT_NONE), "complete run after mbist_start held");
    self_test(20, 12'h000, "abandoned run, mbist_start high again at E", 5);
    self_test(DONE_EDGE, 12'(fault_kind != FAULT_NONE), "complete run after mbist_start held");
    fault_macro = -1;
    #0;

    if (errors == 0) begin
      $display("MBIST FAULTS PASS: %s at each of the %0d macros", fault_name, MACROS);
    end else begin
      $display("MBIST FAULTS FAIL: %s, %0d errors", fault_name, errors);
    end
    $finish;
  end

  final begin
    if (nlm_mbist_monitor_pkg::monitors != MACROS) begin
      $error("%0d macros monitored, %0d expected", nlm_mbist_monitor_pkg::monitors, MACROS);
    end
  end

endmodule
