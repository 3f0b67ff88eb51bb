// Bench arithmetic and word layouts

package bvct_tb_pkg;

  localparam int QUOTIENT_WIDTH = 18;
  localparam int LINES = 4;
  localparam int TONES = 512;
  localparam int SLOTS = 3;
  localparam int GROUPS = TONES / 4;
  localparam int ENTRIES = LINES * TONES * SLOTS;

  localparam int COEFFICIENT_MIN = -524288;
  localparam int COEFFICIENT_MAX = 524287;
  localparam int EGRESS_MIN = -32768;
  localparam int EGRESS_MAX = 32767;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] P_INIT = 8'h02;
  localparam logic [7:0] Q_INIT = 8'h03;
  localparam logic [7:0] R_INIT = 8'h04;
  localparam logic [7:0] TABLE_ADDRESS = 8'h05;
  localparam logic [7:0] TABLE_DATA = 8'h06;
  localparam logic [7:0] ORDER_ERRORS = 8'h07;
  localparam logic [7:0] SATURATIONS = 8'h08;
  localparam logic [7:0] OVERRUNS = 8'h10;

  localparam logic [3:0] NODE = 4'd3;
  localparam logic [1:0] OP_EMPTY = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  typedef logic [172:0] ingress_t;
  typedef logic [139:0] egress_t;
  typedef logic [47:0] frame_t;

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Run one scalar update of one coefficient
  function automatic void kalman_update(
      input int x_real, input int x_imaginary, input int variance, input int q, input int r,
      input int z_real, input int z_imaginary,
      output int new_real, output int new_imaginary, output int new_variance,
      output int y_real, output int y_imaginary, output bit saturated);
    longint prior;
    longint innovation_variance;
    longint gain;
    longint half;
    longint sum_real;
    longint sum_imaginary;
    longint value_real;
    longint value_imaginary;

    prior = longint'(variance) + longint'(q);
    if (prior > 65535)
      prior = 65535;
    innovation_variance = prior + longint'(r);
    gain = 0;
    if (innovation_variance != 0)
      gain = (prior <<< QUOTIENT_WIDTH) / innovation_variance;
    half = longint'(1) <<< (QUOTIENT_WIDTH - 1);

    sum_real = longint'(x_real) + ((gain * (longint'(z_real) - longint'(x_real)) + half) >>> QUOTIENT_WIDTH);
    sum_imaginary = longint'(x_imaginary) +
                    ((gain * (longint'(z_imaginary) - longint'(x_imaginary)) + half) >>> QUOTIENT_WIDTH);
    value_real = (sum_real + 8) >>> 4;
    value_imaginary = (sum_imaginary + 8) >>> 4;
    saturated = value_real > EGRESS_MAX || value_real < EGRESS_MIN ||
                value_imaginary > EGRESS_MAX || value_imaginary < EGRESS_MIN;

    new_real = int'(sum_real);
    new_imaginary = int'(sum_imaginary);
    y_real = int'(limit(value_real, EGRESS_MIN, EGRESS_MAX));
    y_imaginary = int'(limit(value_imaginary, EGRESS_MIN, EGRESS_MAX));
    new_variance = int'(prior - ((gain * prior + half) >>> QUOTIENT_WIDTH));
  endfunction

  function automatic ingress_t pack_ingress(input int estimates [8], input int tone, input int slot,
                                            input bit first, input bit last);
    ingress_t word;
    word = '0;
    for (int line = 0; line < LINES; line++) begin
      word[40 * line +: 20] = estimates[2 * line][19:0];
      word[40 * line + 20 +: 20] = estimates[2 * line + 1][19:0];
    end
    word[168:160] = tone[8:0];
    word[170:169] = slot[1:0];
    word[171] = first;
    word[172] = last;
    return word;
  endfunction

  function automatic int estimate_part(input ingress_t word, input int line, input int part);
    logic [19:0] bits;
    bits = word[40 * line + 20 * part +: 20];
    return int'(signed'(bits));
  endfunction

  function automatic frame_t make_frame(input logic [3:0] node, input logic [1:0] op,
                                        input logic [1:0] status, input logic [7:0] address,
                                        input logic [31:0] data);
    return {node, op, status, address, data};
  endfunction

endpackage
