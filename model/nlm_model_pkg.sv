package nlm_model_pkg;

  typedef int pixel_array_t[];

  localparam int CODE_MAX = 16383;
  localparam int DISTANCE_LIMIT = 16384;

  function automatic int reciprocal_code(int pixel);
    if (pixel < 2) begin
      return CODE_MAX;
    end
    return 16384 / pixel;
  endfunction

  // entry from the exponential, halves rounded up
  function automatic int table_entry(int index);
    real value;
    if (index >= 64) begin
      return 0;
    end
    value = 65535.0 * $exp(-index / 8.0);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int mirror(int coordinate, int size);
    if (coordinate < 0) begin
      return -coordinate;
    end
    if (coordinate > size - 1) begin
      return 2 * (size - 1) - coordinate;
    end
    return coordinate;
  endfunction

  // t, the distance in grey levels
  function automatic int pixel_distance(longint ssd, int code);
    longint product;
    product = (ssd * longint'(code)) >>> 14;
    if (product > longint'(CODE_MAX)) begin
      product = longint'(CODE_MAX);
    end
    return int'(product);
  endfunction

  // x, in 1/256 of a table step
  function automatic int scaled_distance(longint ssd, int code, int scale);
    return pixel_distance(ssd, code) * scale;
  endfunction

  function automatic int distance_weight(int distance);
    int index;
    int fraction;
    int upper;
    int lower;
    if (distance >= DISTANCE_LIMIT) begin
      return 0;
    end
    index = distance >> 8;
    fraction = distance & 255;
    upper = table_entry(index);
    lower = table_entry(index + 1);
    return upper - ((upper - lower) * fraction) / 256;
  endfunction

  function automatic longint patch_ssd(int reference[9], int candidate[9]);
    longint sum;
    int difference;
    sum = 0;
    for (int k = 0; k < 9; k++) begin
      difference = reference[k] - candidate[k];
      sum += difference * difference;
    end
    return sum;
  endfunction

  // patches are row-major, center at element 4
  function automatic int candidate_weight(int reference[9], int candidate[9], int scale);
    return distance_weight(scaled_distance(patch_ssd(reference, candidate), reciprocal_code(candidate[4]), scale));
  endfunction

  function automatic int weighted_mean(longint pixel_sum, longint weight_sum);
    return int'((2 * pixel_sum + weight_sum) / (2 * weight_sum));
  endfunction

  function automatic int filter_pixel(pixel_array_t current, pixel_array_t previous, int width, int height, int scale,
                                      bit temporal, int row, int column);
    int reference[9];
    int candidate[9];
    int frames;
    int center;
    int weight;
    longint weight_sum;
    longint pixel_sum;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        reference[3 * i + j] = current[mirror(row + i - 1, height) * width + mirror(column + j - 1, width)];
      end
    end
    frames = temporal ? 2 : 1;
    weight_sum = 0;
    pixel_sum = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int dr = -2; dr <= 2; dr++) begin
        for (int dc = -2; dc <= 2; dc++) begin
          for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
              center = mirror(row + dr + i - 1, height) * width + mirror(column + dc + j - 1, width);
              candidate[3 * i + j] = (frame == 0) ? current[center] : previous[center];
            end
          end
          weight = candidate_weight(reference, candidate, scale);
          weight_sum += longint'(weight);
          pixel_sum += longint'(weight) * candidate[4];
        end
      end
    end
    return weighted_mean(pixel_sum, weight_sum);
  endfunction

  // output rows 0 to row_count-1 of a frame; previous is read only when temporal is set
  function automatic pixel_array_t filter_rows(pixel_array_t current, pixel_array_t previous, int width, int height,
                                               int scale, bit temporal, int row_count);
    pixel_array_t result;
    result = new[row_count * width];
    for (int row = 0; row < row_count; row++) begin
      for (int column = 0; column < width; column++) begin
        result[row * width + column] = filter_pixel(current, previous, width, height, scale, temporal, row, column);
      end
    end
    return result;
  endfunction

  function automatic pixel_array_t filter_frame(pixel_array_t current, pixel_array_t previous, int width, int height,
                                                int scale, bit temporal);
    return filter_rows(current, previous, width, height, scale, temporal, height);
  endfunction

endpackage
