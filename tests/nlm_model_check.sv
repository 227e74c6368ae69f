module nlm_model_check;
  import nlm_model_pkg::*;

  string case_folder;
  int errors;
  int checked;

  logic [5:0] table_index;
  logic [15:0] table_upper;
  logic [15:0] table_lower;

  nlm_weight_table u_table (
    .index(table_index),
    .upper(table_upper),
    .lower(table_lower)
  );

  function automatic void report(string message);
    errors++;
    $display("MODEL CHECK FAIL %s", message);
  endfunction

  function automatic int open_case(string name);
    int handle;
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0) begin
      report($sformatf("cannot read %s/%s", case_folder, name));
    end
    return handle;
  endfunction

  // next line that holds data, empty at the end
  function automatic string next_line(int handle);
    string line;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() > 1 && line.substr(0, 0) != "#") begin
        return line;
      end
    end
    return "";
  endfunction

  task automatic check_codes();
    int handle;
    string line;
    int pixel;
    int code;
    handle = open_case("reciprocal.txt");
    if (handle == 0) begin
      return;
    end
    for (line = next_line(handle); line != ""; line = next_line(handle)) begin
      void'($sscanf(line, "%d %d", pixel, code));
      checked++;
      if (reciprocal_code(pixel) != code) begin
        report($sformatf("code(%0d) is %0d, expected %0d", pixel, reciprocal_code(pixel), code));
      end
    end
    $fclose(handle);
  endtask

  task automatic check_table_cases();
    int handle;
    string line;
    int index;
    int entry;
    handle = open_case("weight_table.txt");
    if (handle == 0) begin
      return;
    end
    for (line = next_line(handle); line != ""; line = next_line(handle)) begin
      void'($sscanf(line, "%d %d", index, entry));
      checked++;
      if (table_entry(index) != entry) begin
        report($sformatf("T[%0d] is %0d, expected %0d", index, table_entry(index), entry));
      end
    end
    $fclose(handle);
  endtask

  task automatic check_candidates();
    int handle;
    string line;
    int scale;
    int reference[9];
    int candidate[9];
    longint ssd;
    int distance;
    int scaled;
    int weight;
    int code;
    handle = open_case("candidates.txt");
    if (handle == 0) begin
      return;
    end
    for (line = next_line(handle); line != ""; line = next_line(handle)) begin
      void'($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", scale,
                    reference[0], reference[1], reference[2], reference[3], reference[4], reference[5],
                    reference[6], reference[7], reference[8], candidate[0], candidate[1], candidate[2],
                    candidate[3], candidate[4], candidate[5], candidate[6], candidate[7], candidate[8],
                    ssd, distance, scaled, weight));
      checked++;
      code = reciprocal_code(candidate[4]);
      if (patch_ssd(reference, candidate) != ssd || pixel_distance(ssd, code) != distance ||
          scaled_distance(ssd, code, scale) != scaled || candidate_weight(reference, candidate, scale) != weight) begin
        report($sformatf("candidate with p=%0d scale=%0d gives ssd %0d t %0d x %0d w %0d, expected %0d %0d %0d %0d",
                         candidate[4], scale, patch_ssd(reference, candidate), pixel_distance(ssd, code),
                         scaled_distance(ssd, code, scale), candidate_weight(reference, candidate, scale), ssd,
                         distance, scaled, weight));
      end
    end
    $fclose(handle);
  endtask

  task automatic check_means();
    int handle;
    string line;
    int count;
    int weight[3];
    int pixel[3];
    int result;
    longint weight_sum;
    longint pixel_sum;
    handle = open_case("means.txt");
    if (handle == 0) begin
      return;
    end
    for (line = next_line(handle); line != ""; line = next_line(handle)) begin
      void'($sscanf(line, "%d", count));
      if (count == 2) begin
        void'($sscanf(line, "%d %d %d %d %d %d", count, weight[0], pixel[0], weight[1], pixel[1], result));
      end else begin
        void'($sscanf(line, "%d %d %d %d %d %d %d %d", count, weight[0], pixel[0], weight[1], pixel[1], weight[2],
                      pixel[2], result));
      end
      weight_sum = 0;
      pixel_sum = 0;
      for (int k = 0; k < count; k++) begin
        weight_sum += longint'(weight[k]);
        pixel_sum += longint'(weight[k]) * pixel[k];
      end
      checked++;
      if (weighted_mean(pixel_sum, weight_sum) != result) begin
        report($sformatf("mean of %0d/%0d is %0d, expected %0d", pixel_sum, weight_sum,
                         weighted_mean(pixel_sum, weight_sum), result));
      end
    end
    $fclose(handle);
  endtask

  task automatic check_flat_frames();
    int handle;
    string line;
    int width;
    int height;
    int scale;
    int temporal;
    int current_value;
    int previous_value;
    int result;
    int wrong;
    pixel_array_t current;
    pixel_array_t previous;
    pixel_array_t filtered;
    handle = open_case("flat_frames.txt");
    if (handle == 0) begin
      return;
    end
    for (line = next_line(handle); line != ""; line = next_line(handle)) begin
      void'($sscanf(line, "%d %d %d %d %d %d %d", width, height, scale, temporal, current_value, previous_value,
                    result));
      current = new[width * height];
      previous = new[width * height];
      foreach (current[k]) begin
        current[k] = current_value;
        previous[k] = previous_value;
      end
      filtered = filter_frame(current, previous, width, height, scale, temporal[0]);
      wrong = 0;
      foreach (filtered[k]) begin
        if (filtered[k] != result) begin
          wrong++;
        end
      end
      checked++;
      if (wrong != 0 || filtered.size() != width * height) begin
        report($sformatf("flat %0dx%0d frame of %0d/%0d gives %0d wrong pixels, first %0d, expected %0d", width,
                         height, current_value, previous_value, wrong, filtered[0], result));
      end
    end
    $fclose(handle);
  endtask

  // generated table against the model, both entries of every lookup
  task automatic check_generated_table();
    for (int index = 0; index < 64; index++) begin
      table_index = 6'(index);
      #1;
      checked++;
      if (table_upper !== 16'(table_entry(index)) || table_lower !== 16'(table_entry(index + 1))) begin
        report($sformatf("table lookup %0d gives %0d and %0d, model %0d and %0d", index, table_upper, table_lower,
                         table_entry(index), table_entry(index + 1)));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    check_codes();
    check_table_cases();
    check_candidates();
    check_means();
    check_flat_frames();
    check_generated_table();
    if (errors == 0 && checked > 0) begin
      $display("MODEL CHECK PASS, %0d cases", checked);
    end else begin
      $display("MODEL CHECK FAIL, %0d of %0d cases", errors, checked);
      $error("model check failed");
    end
    $finish;
  end

endmodule
