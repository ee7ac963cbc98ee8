module tae_butterfly #(
  parameter int MULTIPLY_STAGES = 3,
  parameter int ADDER_STAGES = 2,
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 inverse,
  input  logic [2:0]           shift,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [127:0]         in_data,
  input  logic [95:0]          twiddle,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [127:0]         out_data
);

  localparam int DEPTH = MULTIPLY_STAGES + ADDER_STAGES + 1;

  // local copies of the controls
  // The mode changes only between transforms and the shift only between passes, while the unit
  // is empty, so copies one cycle late give the same results and spare the shared registers the
  // fan-out of every unit. An assertion below checks that the unit is empty when they differ.
  logic       reset_local;
  logic       inverse_local;
  logic [2:0] shift_local;

  always_ff @(posedge clock) begin
    reset_local <= reset;
    inverse_local <= inverse;
    shift_local <= shift;
  end

  // valid and tag beside the data
  logic [DEPTH:0]     valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [DEPTH+1];

  always_ff @(posedge clock) begin
    if (reset_local) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-1:0], in_valid};
    end
  end

  always_ff @(posedge clock) begin
    tag_pipe[0] <= in_tag;
    for (int stage = 1; stage <= DEPTH; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  assign out_valid = valid_pipe[DEPTH];
  assign out_tag = tag_pipe[DEPTH];

  // entry
  logic [127:0] entry;

  always_ff @(posedge clock) begin
    entry <= in_data;
  end

  // twiddle multiply of inputs 1 to 3
  // Each product is taken as two halves against the upper and lower byte of the twiddle, so that
  // no stage holds a whole 16 by 16 product.
  logic signed [16:0] product_re [4];
  logic signed [16:0] product_im [4];

  // input 0 has no twiddle and waits beside the products
  logic [31:0] untwiddled [MULTIPLY_STAGES-1];

  always_ff @(posedge clock) begin
    untwiddled[0] <= entry[31:0];
    for (int stage = 1; stage < MULTIPLY_STAGES - 1; stage++) begin
      untwiddled[stage] <= untwiddled[stage-1];
    end
    product_re[0] <= 17'($signed(untwiddled[MULTIPLY_STAGES-2][15:0]));
    product_im[0] <= 17'($signed(untwiddled[MULTIPLY_STAGES-2][31:16]));
  end

  for (genvar m = 1; m < 4; m++) begin : g_multiply
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [23:0] re_re_high;
    logic signed [24:0] re_re_low;
    logic signed [23:0] im_im_high;
    logic signed [24:0] im_im_low;
    logic signed [23:0] re_im_high;
    logic signed [24:0] re_im_low;
    logic signed [23:0] im_re_high;
    logic signed [24:0] im_re_low;

    assign x_re = entry[32*m +: 16];
    assign x_im = entry[32*m+16 +: 16];
    assign w_re = twiddle[32*(m-1) +: 16];
    assign w_im = twiddle[32*(m-1)+16 +: 16];

    always_ff @(posedge clock) begin
      re_re_high <= x_re * $signed(w_re[15:8]);
      re_re_low <= x_re * $signed({1'b0, w_re[7:0]});
      im_im_high <= x_im * $signed(w_im[15:8]);
      im_im_low <= x_im * $signed({1'b0, w_im[7:0]});
      re_im_high <= x_re * $signed(w_im[15:8]);
      re_im_low <= x_re * $signed({1'b0, w_im[7:0]});
      im_re_high <= x_im * $signed(w_re[15:8]);
      im_re_low <= x_im * $signed({1'b0, w_re[7:0]});
    end

    if (MULTIPLY_STAGES == 3) begin : g_three
      logic signed [31:0] re_re;
      logic signed [31:0] im_im;
      logic signed [31:0] re_im;
      logic signed [31:0] im_re;

      always_ff @(posedge clock) begin
        re_re <= (32'(re_re_high) <<< 8) + 32'(re_re_low);
        im_im <= (32'(im_im_high) <<< 8) + 32'(im_im_low);
        re_im <= (32'(re_im_high) <<< 8) + 32'(re_im_low);
        im_re <= (32'(im_re_high) <<< 8) + 32'(im_re_low);
      end

      always_ff @(posedge clock) begin
        product_re[m] <= 17'((re_re - im_im + 32'sd8192) >>> 14);
        product_im[m] <= 17'((re_im + im_re + 32'sd8192) >>> 14);
      end
    end else begin : g_two
      always_ff @(posedge clock) begin
        product_re[m] <= 17'((((32'(re_re_high) - 32'(im_im_high)) <<< 8)
                              + 32'(re_re_low) - 32'(im_im_low) + 32'sd8192) >>> 14);
        product_im[m] <= 17'((((32'(re_im_high) + 32'(im_re_high)) <<< 8)
                              + 32'(re_im_low) + 32'(im_re_low) + 32'sd8192) >>> 14);
      end
    end
  end

  // radix-4 adders
  // The forward transform takes y1 = u1 - j u3 and y3 = u1 + j u3; the inverse swaps them.
  logic signed [18:0] sum_re [4];
  logic signed [18:0] sum_im [4];

  if (ADDER_STAGES == 2) begin : g_two_adders
    logic signed [17:0] even_sum_re;
    logic signed [17:0] even_sum_im;
    logic signed [17:0] even_difference_re;
    logic signed [17:0] even_difference_im;
    logic signed [17:0] odd_sum_re;
    logic signed [17:0] odd_sum_im;
    logic signed [17:0] odd_difference_re;
    logic signed [17:0] odd_difference_im;

    always_ff @(posedge clock) begin
      even_sum_re <= 18'(product_re[0]) + 18'(product_re[2]);
      even_sum_im <= 18'(product_im[0]) + 18'(product_im[2]);
      even_difference_re <= 18'(product_re[0]) - 18'(product_re[2]);
      even_difference_im <= 18'(product_im[0]) - 18'(product_im[2]);
      odd_sum_re <= 18'(product_re[1]) + 18'(product_re[3]);
      odd_sum_im <= 18'(product_im[1]) + 18'(product_im[3]);
      odd_difference_re <= 18'(product_re[1]) - 18'(product_re[3]);
      odd_difference_im <= 18'(product_im[1]) - 18'(product_im[3]);
    end

    always_ff @(posedge clock) begin
      sum_re[0] <= 19'(even_sum_re) + 19'(odd_sum_re);
      sum_im[0] <= 19'(even_sum_im) + 19'(odd_sum_im);
      sum_re[2] <= 19'(even_sum_re) - 19'(odd_sum_re);
      sum_im[2] <= 19'(even_sum_im) - 19'(odd_sum_im);
      if (inverse_local) begin
        sum_re[1] <= 19'(even_difference_re) - 19'(odd_difference_im);
        sum_im[1] <= 19'(even_difference_im) + 19'(odd_difference_re);
        sum_re[3] <= 19'(even_difference_re) + 19'(odd_difference_im);
        sum_im[3] <= 19'(even_difference_im) - 19'(odd_difference_re);
      end else begin
        sum_re[1] <= 19'(even_difference_re) + 19'(odd_difference_im);
        sum_im[1] <= 19'(even_difference_im) - 19'(odd_difference_re);
        sum_re[3] <= 19'(even_difference_re) - 19'(odd_difference_im);
        sum_im[3] <= 19'(even_difference_im) + 19'(odd_difference_re);
      end
    end
  end else begin : g_one_adder
    logic signed [18:0] t_re [4];
    logic signed [18:0] t_im [4];

    always_comb begin
      for (int m = 0; m < 4; m++) begin
        t_re[m] = 19'(product_re[m]);
        t_im[m] = 19'(product_im[m]);
      end
    end

    always_ff @(posedge clock) begin
      sum_re[0] <= t_re[0] + t_re[1] + t_re[2] + t_re[3];
      sum_im[0] <= t_im[0] + t_im[1] + t_im[2] + t_im[3];
      sum_re[2] <= t_re[0] - t_re[1] + t_re[2] - t_re[3];
      sum_im[2] <= t_im[0] - t_im[1] + t_im[2] - t_im[3];
      if (inverse_local) begin
        sum_re[1] <= t_re[0] - t_im[1] - t_re[2] + t_im[3];
        sum_im[1] <= t_im[0] + t_re[1] - t_im[2] - t_re[3];
        sum_re[3] <= t_re[0] + t_im[1] - t_re[2] - t_im[3];
        sum_im[3] <= t_im[0] - t_re[1] - t_im[2] + t_re[3];
      end else begin
        sum_re[1] <= t_re[0] + t_im[1] - t_re[2] - t_im[3];
        sum_im[1] <= t_im[0] - t_re[1] - t_im[2] + t_re[3];
        sum_re[3] <= t_re[0] - t_im[1] - t_re[2] + t_im[3];
        sum_im[3] <= t_im[0] + t_re[1] - t_im[2] - t_re[3];
      end
    end
  end

  // block-floating-point shift and rounding
  // Rounding half up as ((v >>> (S-1)) + 1) >>> 1 equals (v + 2^(S-1)) >>> S, and takes an
  // incrementer after the shifter instead of an adder before it.
  function automatic logic [15:0] scale(input logic signed [18:0] value, input logic [2:0] amount);
    logic signed [19:0] halved;
    logic signed [19:0] shifted;
    halved = 20'(value) >>> (amount == 3'd0 ? 3'd0 : amount - 3'd1);
    shifted = amount == 3'd0 ? halved : (halved + 20'sd1) >>> 1;
    if (shifted[19:15] != {5{shifted[19]}}) begin
      scale = shifted[19] ? 16'h8000 : 16'h7fff;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clock) begin
    for (int k = 0; k < 4; k++) begin
      out_data[32*k +: 16] <= scale(sum_re[k], shift_local);
      out_data[32*k+16 +: 16] <= scale(sum_im[k], shift_local);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (!reset_local && (in_valid || valid_pipe != '0)) begin
      assert (inverse_local == inverse && shift_local == shift)
        else $error("mode or shift changed with a butterfly in the unit");
    end
  end
`endif

endmodule
