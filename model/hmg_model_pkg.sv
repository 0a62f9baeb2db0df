package hmg_model_pkg;

  import hmg_pkg::*;

  typedef logic [TAP_BITS-1:0] tap_word_t;
  typedef logic [HEIGHT_BITS-1:0] height_word_t;

  // configuration as the shadow holds it, coefficients a_0 in the low bits
  typedef struct packed {
    logic [11:0] frame_height;
    logic [15:0] dis_max;
    logic [7:0] mod_min1;
    logic [7:0] mod_min0;
    logic [15:0] lap_max0;
    logic [15:0] lap_max1;
    logic [3:0][15:0] coef0;
    logic [3:0][15:0] coef1;
  } config_t;

  localparam int HEIGHT_MAX = 32767;
  localparam int NONE = -32768;

  function automatic config_t reset_config();
    config_t cfg;
    cfg.frame_height = 12'd480;
    cfg.dis_max = 16'h0200;
    cfg.mod_min0 = 8'h10;
    cfg.mod_min1 = 8'h10;
    cfg.lap_max0 = 16'h0400;
    cfg.lap_max1 = 16'h0400;
    cfg.coef0 = '0;
    cfg.coef1 = '0;
    cfg.coef0[1] = 16'h4000;
    cfg.coef1[1] = 16'h4000;
    return cfg;
  endfunction

  function automatic int frame_rows(config_t cfg);
    return (cfg.frame_height < 2) ? 2 : int'(cfg.frame_height);
  endfunction

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value);
    if (value > HEIGHT_MAX)
      return HEIGHT_MAX;
    if (value < -HEIGHT_MAX)
      return -HEIGHT_MAX;
    return value;
  endfunction

  function automatic int phase(tap_word_t word, int projector);
    return (projector == 0) ? int'(word[15:0]) : int'(word[39:24]);
  endfunction

  function automatic int modulation(tap_word_t word, int projector);
    return (projector == 0) ? int'(word[23:16]) : int'(word[47:40]);
  endfunction

  // horner evaluation of order POLY_ORDER
  function automatic int phase_to_height(int x, logic [3:0][15:0] coef);
    longint acc;
    acc = longint'($signed(coef[POLY_ORDER]));
    for (int k = POLY_ORDER - 1; k >= 0; k--) begin
      acc = saturate(((acc * longint'(x)) >>> 16) + longint'($signed(coef[k])));
    end
    return int'(acc);
  endfunction

  // one frame of one strip, rows of COLUMNS words in raster order
  function automatic void merge_frame(input config_t cfg, input tap_word_t words[$],
                                      output height_word_t heights[$]);
    /*verilator no_inline_task*/
    int rows;
    int above [COLUMNS];
    int current [COLUMNS];
    heights = {};
    rows = words.size() / COLUMNS;

    for (int c = 0; c < COLUMNS; c++)
      above[c] = NONE;

    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        tap_word_t centre;
        tap_word_t north;
        tap_word_t south;
        tap_word_t west;
        tap_word_t east;
        bit pass [2];
        int height [2];
        int weight [2];
        int result;
        logic [1:0] status;

        centre = words[r * COLUMNS + c];
        north = (r == 0) ? centre : words[(r - 1) * COLUMNS + c];
        south = (r == rows - 1) ? centre : words[(r + 1) * COLUMNS + c];
        west = (c == 0) ? centre : words[r * COLUMNS + c - 1];
        east = (c == COLUMNS - 1) ? centre : words[r * COLUMNS + c + 1];

        // pixel tests and conversion
        for (int p = 0; p < 2; p++) begin
          int residual;
          int mod_min;
          int lap_max;
          mod_min = (p == 0) ? int'(cfg.mod_min0) : int'(cfg.mod_min1);
          lap_max = (p == 0) ? int'(cfg.lap_max0) : int'(cfg.lap_max1);
          residual = 4 * phase(centre, p) - phase(north, p) - phase(south, p)
                     - phase(west, p) - phase(east, p);
          if (residual < 0)
            residual = -residual;
          pass[p] = (modulation(centre, p) >= mod_min) && (modulation(centre, p) != 255)
                    && (residual <= lap_max);
          height[p] = phase_to_height(phase(centre, p), (p == 0) ? cfg.coef0 : cfg.coef1);
          weight[p] = pass[p] ? modulation(centre, p) + 1 : 0;
        end

        // merge
        if (pass[0] || pass[1]) begin
          longint numerator;
          int difference;
          numerator = longint'(weight[0]) * (height[0] + 32768)
                      + longint'(weight[1]) * (height[1] + 32768);
          result = int'(numerator / (weight[0] + weight[1])) - 32768;
          difference = height[0] - height[1];
          if (difference < 0)
            difference = -difference;
          if (!(pass[0] && pass[1]))
            status = STATUS_SINGLE;
          else if (difference > int'(cfg.dis_max))
            status = STATUS_DISAGREE;
          else
            status = STATUS_MERGED;
        end else begin
          int sum;
          int count;
          int left;
          int mean;
          sum = 0;
          count = 0;
          for (int d = -1; d <= 1; d++) begin
            if (c + d >= 0 && c + d < COLUMNS && above[c + d] != NONE) begin
              sum += above[c + d];
              count++;
            end
          end
          mean = (count == 0) ? NONE : floor_div(sum, count);
          left = (c == 0) ? NONE : current[c - 1];
          if (left != NONE && mean != NONE)
            result = floor_div(left + mean, 2);
          else if (left != NONE)
            result = left;
          else
            result = mean;
          status = STATUS_FILLED;
        end

        current[c] = result;
        heights.push_back({status, 16'(result)});
      end
      above = current;
    end
  endfunction

endpackage
