// Drain partition
module acc_drain #(
  parameter int DRAIN_LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         cfg_relu,
  input  logic [15:0]  cfg_spad_base,
  output logic         cfg_idle,

  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [1:0]   grant_slice,
  input  logic [1:0]   grant_slot,
  input  logic [5:0]   grant_group,
  input  logic [9:0]   grant_seq,
  output logic         grant_free_valid,
  output logic [1:0]   grant_free_slice,
  output logic [1:0]   grant_free_slot,

  output logic         req_valid,
  output logic [1:0]   req_slice,
  output logic [1:0]   req_slot,
  output logic [6:0]   req_word,
  output logic [3:0]   req_tag,

  input  logic [1:0]   rsp_west_valid,
  input  logic [7:0]   rsp_west_tag,
  input  logic [255:0] rsp_west_data,
  input  logic [1:0]   rsp_east_valid,
  input  logic [7:0]   rsp_east_tag,
  input  logic [255:0] rsp_east_data,

  input  logic         link_west_in_valid,
  input  logic         link_west_in_token,
  input  logic         link_west_in_done,
  input  logic [8:0]   link_west_in_addr,
  input  logic [127:0] link_west_in_data,
  output logic         link_west_in_credit,
  output logic         link_east_out_valid,
  output logic         link_east_out_token,
  output logic         link_east_out_done,
  output logic [8:0]   link_east_out_addr,
  output logic [127:0] link_east_out_data,
  input  logic         link_east_out_credit,
  input  logic         link_east_in_valid,
  input  logic         link_east_in_token,
  input  logic         link_east_in_done,
  input  logic [8:0]   link_east_in_addr,
  input  logic [127:0] link_east_in_data,
  output logic         link_east_in_credit,
  output logic         link_west_out_valid,
  output logic         link_west_out_token,
  output logic         link_west_out_done,
  output logic [8:0]   link_west_out_addr,
  output logic [127:0] link_west_out_data,
  input  logic         link_west_out_credit,

  output logic         spad_valid,
  input  logic         spad_ready,
  output logic [15:0]  spad_addr,
  output logic [255:0] spad_data,

  input  logic         table_valid,
  output logic         table_ready,
  input  logic [7:0]   table_addr,
  input  logic [63:0]  table_data
);

  localparam int READ_PORTS = (DRAIN_LANES == 4) ? 1 : 2;

  logic                          rst;
  logic                          test_enable;
  logic                          cfg_relu_q;
  logic [15:0]                   cfg_spad_base_q;

  logic                          req_set;
  logic [1:0]                    credit_return;
  logic [1:0]                    arrive_valid;
  logic [1:0]                    arrive_set;
  logic                          load_start;
  logic [5:0]                    load_group;
  logic                          load_set;
  logic [1:0][15:0]              band_base;
  logic [1:0]                    band_relu;
  logic                          control_idle;

  logic [3:0]                    rsp_valid;
  logic [3:0][3:0]               rsp_tag;
  logic [3:0][127:0]             rsp_data;
  logic [READ_PORTS-1:0]         head_valid;
  logic [READ_PORTS-1:0]         head_set;
  logic [READ_PORTS-1:0][127:0]  head_data;
  logic [READ_PORTS-1:0]         pop;
  logic                          buffer_empty;

  logic [1:0][3:0][31:0]         bias;
  logic [1:0][3:0][15:0]         scale;
  logic [1:0][3:0][5:0]          shift;
  logic                          table_busy;

  logic                          run;
  logic [DRAIN_LANES-1:0]        lane_in_valid;
  logic [DRAIN_LANES-1:0]        lane_in_set;
  logic [DRAIN_LANES-1:0][1:0]   lane_in_channel;
  logic [DRAIN_LANES-1:0][31:0]  lane_in_data;
  logic [DRAIN_LANES-1:0]        lane_out_valid;
  logic [DRAIN_LANES-1:0][7:0]   lane_out_result;
  logic [DRAIN_LANES-1:0]        lane_busy;
  logic                          feeder_idle;
  logic                          packer_idle;

  // Register the reset and configuration at the boundary
  always_ff @(posedge clk_core) begin
    rst <= rst_core;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cfg_relu_q      <= 1'b0;
      cfg_spad_base_q <= 16'd0;
    end else begin
      cfg_relu_q      <= cfg_relu;
      cfg_spad_base_q <= cfg_spad_base;
    end
  end

  assign test_enable = scan_en | test_mode;
  assign scan_out    = 4'b0000;

  // Pass the link between the inner slices
  link_station u_station (
    .clk            (clk_core),
    .rst            (rst),
    .west_in_valid  (link_west_in_valid),
    .west_in_token  (link_west_in_token),
    .west_in_done   (link_west_in_done),
    .west_in_addr   (link_west_in_addr),
    .west_in_data   (link_west_in_data),
    .west_in_credit (link_west_in_credit),
    .east_out_valid (link_east_out_valid),
    .east_out_token (link_east_out_token),
    .east_out_done  (link_east_out_done),
    .east_out_addr  (link_east_out_addr),
    .east_out_data  (link_east_out_data),
    .east_out_credit(link_east_out_credit),
    .east_in_valid  (link_east_in_valid),
    .east_in_token  (link_east_in_token),
    .east_in_done   (link_east_in_done),
    .east_in_addr   (link_east_in_addr),
    .east_in_data   (link_east_in_data),
    .east_in_credit (link_east_in_credit),
    .west_out_valid (link_west_out_valid),
    .west_out_token (link_west_out_token),
    .west_out_done  (link_west_out_done),
    .west_out_addr  (link_west_out_addr),
    .west_out_data  (link_west_out_data),
    .west_out_credit(link_west_out_credit)
  );

  // Control the bands
  drain_control u_control (
    .clk             (clk_core),
    .rst             (rst),
    .cfg_relu        (cfg_relu_q),
    .cfg_spad_base   (cfg_spad_base_q),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .grant_slice     (grant_slice),
    .grant_slot      (grant_slot),
    .grant_group     (grant_group),
    .grant_seq       (grant_seq),
    .grant_free_valid(grant_free_valid),
    .grant_free_slice(grant_free_slice),
    .grant_free_slot (grant_free_slot),
    .req_valid       (req_valid),
    .req_slice       (req_slice),
    .req_slot        (req_slot),
    .req_word        (req_word),
    .req_tag         (req_tag),
    .req_set         (req_set),
    .credit_return   (credit_return),
    .arrive_valid    (arrive_valid),
    .arrive_set      (arrive_set),
    .load_start      (load_start),
    .load_group      (load_group),
    .load_set        (load_set),
    .band_base       (band_base),
    .band_relu       (band_relu),
    .idle            (control_idle)
  );

  // Order the responses by slice
  assign rsp_valid = {rsp_east_valid, rsp_west_valid};
  assign rsp_tag   = {rsp_east_tag, rsp_west_tag};
  assign rsp_data  = {rsp_east_data, rsp_west_data};

  response_buffer #(
    .READ_PORTS(READ_PORTS)
  ) u_buffer (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (test_enable),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data),
    .issue_valid (req_valid),
    .issue_tag   (req_tag),
    .issue_set   (req_set),
    .arrive_valid(arrive_valid),
    .arrive_set  (arrive_set),
    .head_valid  (head_valid),
    .head_set    (head_set),
    .head_data   (head_data),
    .pop         (pop),
    .empty       (buffer_empty)
  );

  assign credit_return = 2'($countones(pop));

  // Hold the channel parameters
  param_table u_table (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .test_enable(test_enable),
    .load_start (load_start),
    .load_group (load_group),
    .load_set   (load_set),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_addr (table_addr),
    .table_data (table_data),
    .bias       (bias),
    .scale      (scale),
    .shift      (shift),
    .busy       (table_busy)
  );

  // Feed the lanes
  if (DRAIN_LANES == 4) begin : g_direct
    assign pop[0]        = run & head_valid[0];
    assign lane_in_valid = {4{head_valid[0]}};
    assign lane_in_set   = {4{head_set[0]}};
    assign lane_in_data  = head_data[0];
    assign feeder_idle   = 1'b1;

    for (genvar lane = 0; lane < 4; lane++) begin : g_channel
      assign lane_in_channel[lane] = 2'(lane);
    end
  end else begin : g_feeder
    lane_feeder #(
      .LANES(DRAIN_LANES)
    ) u_feeder (
      .clk         (clk_core),
      .rst         (rst),
      .run         (run),
      .head_valid  (head_valid),
      .head_set    (head_set),
      .head_data   (head_data),
      .pop         (pop),
      .lane_valid  (lane_in_valid),
      .lane_set    (lane_in_set),
      .lane_channel(lane_in_channel),
      .lane_data   (lane_in_data),
      .idle        (feeder_idle)
    );
  end

  // Run the arithmetic lanes
  for (genvar lane = 0; lane < DRAIN_LANES; lane++) begin : g_lane
    drain_lane #(
      .ROTATE (DRAIN_LANES != 4),
      .CHANNEL(lane % 4)
    ) u_lane (
      .clk        (clk_core),
      .rst        (rst),
      .test_enable(test_enable),
      .run        (run),
      .in_valid   (lane_in_valid[lane]),
      .in_set     (lane_in_set[lane]),
      .in_channel (lane_in_channel[lane]),
      .in_data    (lane_in_data[lane]),
      .bias       (bias),
      .scale      (scale),
      .shift      (shift),
      .relu       (band_relu),
      .out_valid  (lane_out_valid[lane]),
      .out_result (lane_out_result[lane]),
      .busy       (lane_busy[lane])
    );
  end

  // Pack the results into scratchpad writes
  result_packer #(
    .LANES(DRAIN_LANES)
  ) u_packer (
    .clk        (clk_core),
    .rst        (rst),
    .test_enable(test_enable),
    .lane_valid (lane_out_valid),
    .lane_result(lane_out_result),
    .band_base  (band_base),
    .run        (run),
    .spad_valid (spad_valid),
    .spad_ready (spad_ready),
    .spad_addr  (spad_addr),
    .spad_data  (spad_data),
    .idle       (packer_idle)
  );

  // Report idle when nothing is in flight
  always_ff @(posedge clk_core) begin
    if (rst) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= control_idle && buffer_empty && ~table_busy && feeder_idle && packer_idle &&
                  ~(|lane_busy);
    end
  end

endmodule
