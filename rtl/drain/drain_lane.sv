// Drain lane
module drain_lane #(
  parameter bit ROTATE  = 1'b0,
  parameter int CHANNEL = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  run,

  input  logic                  in_valid,
  input  logic                  in_set,
  // The channel is read only when lanes rotate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            in_channel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           in_data,

  input  logic [1:0][3:0][31:0] bias,
  input  logic [1:0][3:0][15:0] scale,
  input  logic [1:0][3:0][5:0]  shift,
  input  logic [1:0]            relu,

  output logic                  out_valid,
  output logic [7:0]            out_result,
  output logic                  busy
);

  logic               sum_valid;
  logic signed [32:0] sum;
  logic [15:0]        sum_scale;
  logic [5:0]         sum_shift;
  logic               sum_relu;
  logic               part_valid;
  logic [1:0][40:0]   part;
  logic [5:0]         part_shift;
  logic               part_relu;
  logic               product_valid;
  logic signed [49:0] product;
  logic [2:0]         product_shift;
  logic               product_relu;
  logic               shifted_valid;
  logic [7:0]         shifted_rounded;
  logic               shifted_high;
  logic               shifted_under;
  logic               shifted_relu;

  logic [1:0]         channel;
  logic [31:0]        bias_pick;

  logic               sum_clock;
  logic               part_clock;
  logic               product_clock;
  logic               shifted_clock;

  logic [1:0][40:0]   part_wide;
  logic signed [49:0] summed;
  logic signed [49:0] shifted_wide;
  logic signed [48:0] truncated;
  logic [7:0]         saturated;

  // Pick the parameters of the element's band and channel
  // They travel with the element, and a set can then be reloaded behind it.
  if (ROTATE) begin : g_rotate
    assign channel = in_channel;
  end else begin : g_fixed
    assign channel = 2'(CHANNEL);
  end

  assign bias_pick = bias[in_set][channel];

  // Gate each stage on the element it takes
  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (run & in_valid),
    .test_enable(test_enable),
    .gated_clk  (sum_clock)
  );

  clock_gate u_part_gate (
    .clk        (clk),
    .enable     (run & sum_valid),
    .test_enable(test_enable),
    .gated_clk  (part_clock)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (run & part_valid),
    .test_enable(test_enable),
    .gated_clk  (product_clock)
  );

  clock_gate u_shifted_gate (
    .clk        (clk),
    .enable     (run & product_valid),
    .test_enable(test_enable),
    .gated_clk  (shifted_clock)
  );

  // Track stage occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid     <= 1'b0;
      part_valid    <= 1'b0;
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else if (run) begin
      sum_valid     <= in_valid;
      part_valid    <= sum_valid;
      product_valid <= part_valid;
      shifted_valid <= product_valid;
    end
  end

  // Add the bias
  always_ff @(posedge sum_clock) begin
    sum       <= {in_data[31], in_data} + {bias_pick[31], bias_pick};
    sum_scale <= scale[in_set][channel];
    sum_shift <= shift[in_set][channel];
    sum_relu  <= relu[in_set];
  end

  // Multiply by the two scale bytes
  for (genvar digit = 0; digit < 2; digit++) begin : g_digit
    assign part_wide[digit] = $signed({{8{sum[32]}}, sum}) * $signed({33'd0, sum_scale[8*digit +: 8]});
  end

  always_ff @(posedge part_clock) begin
    part       <= part_wide;
    part_shift <= sum_shift;
    part_relu  <= sum_relu;
  end

  // Add the partial products and shift by whole bytes
  // The product carries one bit of 0 below it, so that the bit below the final cut ends in bit 0.
  assign summed = $signed({{{8{part[0][40]}}, part[0]} + {part[1], 8'd0}, 1'b0});

  always_ff @(posedge product_clock) begin
    product       <= summed >>> {part_shift[5:3], 3'd0};
    product_shift <= part_shift[2:0];
    product_relu  <= part_relu;
  end

  // Shift by the remaining bits and round half up
  // Drop the carry out of the low byte, which is only used when the result is in range.
  assign shifted_wide = product >>> product_shift;
  assign truncated    = shifted_wide[49:1];

  always_ff @(posedge shifted_clock) begin
    shifted_rounded <= truncated[7:0] + 8'(shifted_wide[0]);
    shifted_high  <= ~truncated[48] && ((|truncated[47:7]) || (&truncated[6:0]));
    shifted_under <= truncated[48] && ~(&truncated[47:7]);
    shifted_relu  <= product_relu;
  end

  // Saturate and apply ReLU
  // Results are symmetric INT8, so a rounded -128 gives -127, as every value below it does.
  assign saturated = shifted_high                                ? 8'h7f :
                     (shifted_under || shifted_rounded == 8'h80) ? 8'h81 :
                     shifted_rounded;

  assign out_valid  = shifted_valid;
  assign out_result = (shifted_relu && saturated[7]) ? 8'd0 : saturated;
  assign busy       = sum_valid | part_valid | product_valid | shifted_valid;

endmodule
