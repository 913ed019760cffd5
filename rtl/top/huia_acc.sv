// Huia-ACC strip top
module huia_acc (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out,
  input  logic         core0_valid,
  output logic         core0_ready,
  input  logic         core0_done,
  input  logic [1:0]   core0_dest,
  input  logic [8:0]   core0_addr,
  input  logic [127:0] core0_data,
  input  logic         core1_valid,
  output logic         core1_ready,
  input  logic         core1_done,
  input  logic [1:0]   core1_dest,
  input  logic [8:0]   core1_addr,
  input  logic [127:0] core1_data,
  input  logic         core2_valid,
  output logic         core2_ready,
  input  logic         core2_done,
  input  logic [1:0]   core2_dest,
  input  logic [8:0]   core2_addr,
  input  logic [127:0] core2_data,
  input  logic         core3_valid,
  output logic         core3_ready,
  input  logic         core3_done,
  input  logic [1:0]   core3_dest,
  input  logic [8:0]   core3_addr,
  input  logic [127:0] core3_data,
  output logic         spad_valid,
  input  logic         spad_ready,
  output logic [15:0]  spad_addr,
  output logic [255:0] spad_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // Synchronize and register resets
  logic rst_core_sync_n;
  logic rst_fabric_sync_n;
  logic rst_core;
  logic rst_fabric;

  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk      (clk_fabric),
    .rst_in_n (rst_fabric_n),
    .rst_out_n(rst_fabric_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_core <= ~rst_core_sync_n;
  end

  always_ff @(posedge clk_fabric) begin
    rst_fabric <= ~rst_fabric_sync_n;
  end

  // Declare slice nets
  logic         cfg_enable;
  logic         cfg_relu;
  logic [15:0]  cfg_spad_base;
  logic [3:0]   slice_ready;
  logic         drain_idle;

  logic [3:0]   slice_core_valid;
  logic [3:0]   slice_core_ready;
  logic [3:0]   slice_core_done;
  logic [1:0]   slice_core_dest [4];
  logic [8:0]   slice_core_addr [4];
  logic [127:0] slice_core_data [4];

  logic [3:0]   west_in_valid;
  logic [3:0]   west_in_token;
  logic [3:0]   west_in_done;
  logic [8:0]   west_in_addr [4];
  logic [127:0] west_in_data [4];
  logic [3:0]   west_in_credit;
  logic [3:0]   west_out_valid;
  logic [3:0]   west_out_token;
  logic [3:0]   west_out_done;
  logic [8:0]   west_out_addr [4];
  logic [127:0] west_out_data [4];
  logic [3:0]   west_out_credit;
  logic [3:0]   east_in_valid;
  logic [3:0]   east_in_token;
  logic [3:0]   east_in_done;
  logic [8:0]   east_in_addr [4];
  logic [127:0] east_in_data [4];
  logic [3:0]   east_in_credit;
  logic [3:0]   east_out_valid;
  logic [3:0]   east_out_token;
  logic [3:0]   east_out_done;
  logic [8:0]   east_out_addr [4];
  logic [127:0] east_out_data [4];
  logic [3:0]   east_out_credit;

  logic [3:0]   slice_req_valid;
  logic [1:0]   slice_req_slot [4];
  logic [6:0]   slice_req_word [4];
  logic [3:0]   slice_req_tag [4];
  logic [3:0]   slice_rsp_valid;
  logic [3:0]   slice_rsp_tag [4];
  logic [127:0] slice_rsp_data [4];
  logic [2:0]   slice_token_valid [4];
  logic [5:0]   slice_token_slot [4];
  logic [3:0]   slice_free_valid;
  logic [1:0]   slice_free_slot [4];

  // Gather core ports
  assign slice_core_valid = {core3_valid, core2_valid, core1_valid, core0_valid};
  assign slice_core_done = {core3_done, core2_done, core1_done, core0_done};
  assign slice_core_dest[0] = core0_dest;
  assign slice_core_dest[1] = core1_dest;
  assign slice_core_dest[2] = core2_dest;
  assign slice_core_dest[3] = core3_dest;
  assign slice_core_addr[0] = core0_addr;
  assign slice_core_addr[1] = core1_addr;
  assign slice_core_addr[2] = core2_addr;
  assign slice_core_addr[3] = core3_addr;
  assign slice_core_data[0] = core0_data;
  assign slice_core_data[1] = core1_data;
  assign slice_core_data[2] = core2_data;
  assign slice_core_data[3] = core3_data;
  assign core0_ready = slice_core_ready[0];
  assign core1_ready = slice_core_ready[1];
  assign core2_ready = slice_core_ready[2];
  assign core3_ready = slice_core_ready[3];

  // Place slices west to east
  acc_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cfg_enable     (cfg_enable),
    .cfg_ready      (slice_ready[0]),
    .core_valid     (slice_core_valid[0]),
    .core_ready     (slice_core_ready[0]),
    .core_done      (slice_core_done[0]),
    .core_dest      (slice_core_dest[0]),
    .core_addr      (slice_core_addr[0]),
    .core_data      (slice_core_data[0]),
    .west_in_valid  (west_in_valid[0]),
    .west_in_token  (west_in_token[0]),
    .west_in_done   (west_in_done[0]),
    .west_in_addr   (west_in_addr[0]),
    .west_in_data   (west_in_data[0]),
    .west_in_credit (west_in_credit[0]),
    .west_out_valid (west_out_valid[0]),
    .west_out_token (west_out_token[0]),
    .west_out_done  (west_out_done[0]),
    .west_out_addr  (west_out_addr[0]),
    .west_out_data  (west_out_data[0]),
    .west_out_credit(west_out_credit[0]),
    .east_in_valid  (east_in_valid[0]),
    .east_in_token  (east_in_token[0]),
    .east_in_done   (east_in_done[0]),
    .east_in_addr   (east_in_addr[0]),
    .east_in_data   (east_in_data[0]),
    .east_in_credit (east_in_credit[0]),
    .east_out_valid (east_out_valid[0]),
    .east_out_token (east_out_token[0]),
    .east_out_done  (east_out_done[0]),
    .east_out_addr  (east_out_addr[0]),
    .east_out_data  (east_out_data[0]),
    .east_out_credit(east_out_credit[0]),
    .drain_req_valid(slice_req_valid[0]),
    .drain_req_slot (slice_req_slot[0]),
    .drain_req_word (slice_req_word[0]),
    .drain_req_tag  (slice_req_tag[0]),
    .drain_rsp_valid(slice_rsp_valid[0]),
    .drain_rsp_tag  (slice_rsp_tag[0]),
    .drain_rsp_data (slice_rsp_data[0]),
    .token_valid    (slice_token_valid[0]),
    .token_slot     (slice_token_slot[0]),
    .slot_free_valid(slice_free_valid[0]),
    .slot_free_slot (slice_free_slot[0])
  );

  acc_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cfg_enable     (cfg_enable),
    .cfg_ready      (slice_ready[1]),
    .core_valid     (slice_core_valid[1]),
    .core_ready     (slice_core_ready[1]),
    .core_done      (slice_core_done[1]),
    .core_dest      (slice_core_dest[1]),
    .core_addr      (slice_core_addr[1]),
    .core_data      (slice_core_data[1]),
    .west_in_valid  (west_in_valid[1]),
    .west_in_token  (west_in_token[1]),
    .west_in_done   (west_in_done[1]),
    .west_in_addr   (west_in_addr[1]),
    .west_in_data   (west_in_data[1]),
    .west_in_credit (west_in_credit[1]),
    .west_out_valid (west_out_valid[1]),
    .west_out_token (west_out_token[1]),
    .west_out_done  (west_out_done[1]),
    .west_out_addr  (west_out_addr[1]),
    .west_out_data  (west_out_data[1]),
    .west_out_credit(west_out_credit[1]),
    .east_in_valid  (east_in_valid[1]),
    .east_in_token  (east_in_token[1]),
    .east_in_done   (east_in_done[1]),
    .east_in_addr   (east_in_addr[1]),
    .east_in_data   (east_in_data[1]),
    .east_in_credit (east_in_credit[1]),
    .east_out_valid (east_out_valid[1]),
    .east_out_token (east_out_token[1]),
    .east_out_done  (east_out_done[1]),
    .east_out_addr  (east_out_addr[1]),
    .east_out_data  (east_out_data[1]),
    .east_out_credit(east_out_credit[1]),
    .drain_req_valid(slice_req_valid[1]),
    .drain_req_slot (slice_req_slot[1]),
    .drain_req_word (slice_req_word[1]),
    .drain_req_tag  (slice_req_tag[1]),
    .drain_rsp_valid(slice_rsp_valid[1]),
    .drain_rsp_tag  (slice_rsp_tag[1]),
    .drain_rsp_data (slice_rsp_data[1]),
    .token_valid    (slice_token_valid[1]),
    .token_slot     (slice_token_slot[1]),
    .slot_free_valid(slice_free_valid[1]),
    .slot_free_slot (slice_free_slot[1])
  );

  acc_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cfg_enable     (cfg_enable),
    .cfg_ready      (slice_ready[2]),
    .core_valid     (slice_core_valid[2]),
    .core_ready     (slice_core_ready[2]),
    .core_done      (slice_core_done[2]),
    .core_dest      (slice_core_dest[2]),
    .core_addr      (slice_core_addr[2]),
    .core_data      (slice_core_data[2]),
    .west_in_valid  (west_in_valid[2]),
    .west_in_token  (west_in_token[2]),
    .west_in_done   (west_in_done[2]),
    .west_in_addr   (west_in_addr[2]),
    .west_in_data   (west_in_data[2]),
    .west_in_credit (west_in_credit[2]),
    .west_out_valid (west_out_valid[2]),
    .west_out_token (west_out_token[2]),
    .west_out_done  (west_out_done[2]),
    .west_out_addr  (west_out_addr[2]),
    .west_out_data  (west_out_data[2]),
    .west_out_credit(west_out_credit[2]),
    .east_in_valid  (east_in_valid[2]),
    .east_in_token  (east_in_token[2]),
    .east_in_done   (east_in_done[2]),
    .east_in_addr   (east_in_addr[2]),
    .east_in_data   (east_in_data[2]),
    .east_in_credit (east_in_credit[2]),
    .east_out_valid (east_out_valid[2]),
    .east_out_token (east_out_token[2]),
    .east_out_done  (east_out_done[2]),
    .east_out_addr  (east_out_addr[2]),
    .east_out_data  (east_out_data[2]),
    .east_out_credit(east_out_credit[2]),
    .drain_req_valid(slice_req_valid[2]),
    .drain_req_slot (slice_req_slot[2]),
    .drain_req_word (slice_req_word[2]),
    .drain_req_tag  (slice_req_tag[2]),
    .drain_rsp_valid(slice_rsp_valid[2]),
    .drain_rsp_tag  (slice_rsp_tag[2]),
    .drain_rsp_data (slice_rsp_data[2]),
    .token_valid    (slice_token_valid[2]),
    .token_slot     (slice_token_slot[2]),
    .slot_free_valid(slice_free_valid[2]),
    .slot_free_slot (slice_free_slot[2])
  );

  acc_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cfg_enable     (cfg_enable),
    .cfg_ready      (slice_ready[3]),
    .core_valid     (slice_core_valid[3]),
    .core_ready     (slice_core_ready[3]),
    .core_done      (slice_core_done[3]),
    .core_dest      (slice_core_dest[3]),
    .core_addr      (slice_core_addr[3]),
    .core_data      (slice_core_data[3]),
    .west_in_valid  (west_in_valid[3]),
    .west_in_token  (west_in_token[3]),
    .west_in_done   (west_in_done[3]),
    .west_in_addr   (west_in_addr[3]),
    .west_in_data   (west_in_data[3]),
    .west_in_credit (west_in_credit[3]),
    .west_out_valid (west_out_valid[3]),
    .west_out_token (west_out_token[3]),
    .west_out_done  (west_out_done[3]),
    .west_out_addr  (west_out_addr[3]),
    .west_out_data  (west_out_data[3]),
    .west_out_credit(west_out_credit[3]),
    .east_in_valid  (east_in_valid[3]),
    .east_in_token  (east_in_token[3]),
    .east_in_done   (east_in_done[3]),
    .east_in_addr   (east_in_addr[3]),
    .east_in_data   (east_in_data[3]),
    .east_in_credit (east_in_credit[3]),
    .east_out_valid (east_out_valid[3]),
    .east_out_token (east_out_token[3]),
    .east_out_done  (east_out_done[3]),
    .east_out_addr  (east_out_addr[3]),
    .east_out_data  (east_out_data[3]),
    .east_out_credit(east_out_credit[3]),
    .drain_req_valid(slice_req_valid[3]),
    .drain_req_slot (slice_req_slot[3]),
    .drain_req_word (slice_req_word[3]),
    .drain_req_tag  (slice_req_tag[3]),
    .drain_rsp_valid(slice_rsp_valid[3]),
    .drain_rsp_tag  (slice_rsp_tag[3]),
    .drain_rsp_data (slice_rsp_data[3]),
    .token_valid    (slice_token_valid[3]),
    .token_slot     (slice_token_slot[3]),
    .slot_free_valid(slice_free_valid[3]),
    .slot_free_slot (slice_free_slot[3])
  );

  // Tie off strip ends
  assign west_in_valid[0] = 1'b0;
  assign west_in_token[0] = 1'b0;
  assign west_in_done[0] = 1'b0;
  assign west_in_addr[0] = '0;
  assign west_in_data[0] = '0;
  assign west_out_credit[0] = 1'b1;
  assign east_in_valid[3] = 1'b0;
  assign east_in_token[3] = 1'b0;
  assign east_in_done[3] = 1'b0;
  assign east_in_addr[3] = '0;
  assign east_in_data[3] = '0;
  assign east_out_credit[3] = 1'b1;

  // Connect slice0 and slice1
  assign west_in_valid[1] = east_out_valid[0];
  assign west_in_token[1] = east_out_token[0];
  assign west_in_done[1] = east_out_done[0];
  assign west_in_addr[1] = east_out_addr[0];
  assign west_in_data[1] = east_out_data[0];
  assign east_out_credit[0] = west_in_credit[1];
  assign east_in_valid[0] = west_out_valid[1];
  assign east_in_token[0] = west_out_token[1];
  assign east_in_done[0] = west_out_done[1];
  assign east_in_addr[0] = west_out_addr[1];
  assign east_in_data[0] = west_out_data[1];
  assign west_out_credit[1] = east_in_credit[0];

  // Connect slice2 and slice3
  assign west_in_valid[3] = east_out_valid[2];
  assign west_in_token[3] = east_out_token[2];
  assign west_in_done[3] = east_out_done[2];
  assign west_in_addr[3] = east_out_addr[2];
  assign west_in_data[3] = east_out_data[2];
  assign east_out_credit[2] = west_in_credit[3];
  assign east_in_valid[2] = west_out_valid[3];
  assign east_in_token[2] = west_out_token[3];
  assign east_in_done[2] = west_out_done[3];
  assign east_in_addr[2] = west_out_addr[3];
  assign east_in_data[2] = west_out_data[3];
  assign west_out_credit[3] = east_in_credit[2];

  // Declare drain nets
  logic         grant_valid;
  logic         grant_ready;
  logic [1:0]   grant_slice;
  logic [1:0]   grant_slot;
  logic [5:0]   grant_group;
  logic [9:0]   grant_seq;
  logic         grant_free_valid;
  logic [1:0]   grant_free_slice;
  logic [1:0]   grant_free_slot;
  logic         req_valid;
  logic [1:0]   req_slice;
  logic [1:0]   req_slot;
  logic [6:0]   req_word;
  logic [3:0]   req_tag;
  logic [1:0]   rsp_west_valid;
  logic [7:0]   rsp_west_tag;
  logic [255:0] rsp_west_data;
  logic [1:0]   rsp_east_valid;
  logic [7:0]   rsp_east_tag;
  logic [255:0] rsp_east_data;
  logic         table_valid;
  logic         table_ready;
  logic [7:0]   table_addr;
  logic [63:0]  table_data;

  acc_drain u_drain (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .cfg_relu            (cfg_relu),
    .cfg_spad_base       (cfg_spad_base),
    .cfg_idle            (drain_idle),
    .grant_valid         (grant_valid),
    .grant_ready         (grant_ready),
    .grant_slice         (grant_slice),
    .grant_slot          (grant_slot),
    .grant_group         (grant_group),
    .grant_seq           (grant_seq),
    .grant_free_valid    (grant_free_valid),
    .grant_free_slice    (grant_free_slice),
    .grant_free_slot     (grant_free_slot),
    .req_valid           (req_valid),
    .req_slice           (req_slice),
    .req_slot            (req_slot),
    .req_word            (req_word),
    .req_tag             (req_tag),
    .rsp_west_valid      (rsp_west_valid),
    .rsp_west_tag        (rsp_west_tag),
    .rsp_west_data       (rsp_west_data),
    .rsp_east_valid      (rsp_east_valid),
    .rsp_east_tag        (rsp_east_tag),
    .rsp_east_data       (rsp_east_data),
    .link_west_in_valid  (east_out_valid[1]),
    .link_west_in_token  (east_out_token[1]),
    .link_west_in_done   (east_out_done[1]),
    .link_west_in_addr   (east_out_addr[1]),
    .link_west_in_data   (east_out_data[1]),
    .link_west_in_credit (east_out_credit[1]),
    .link_east_out_valid (west_in_valid[2]),
    .link_east_out_token (west_in_token[2]),
    .link_east_out_done  (west_in_done[2]),
    .link_east_out_addr  (west_in_addr[2]),
    .link_east_out_data  (west_in_data[2]),
    .link_east_out_credit(west_in_credit[2]),
    .link_east_in_valid  (west_out_valid[2]),
    .link_east_in_token  (west_out_token[2]),
    .link_east_in_done   (west_out_done[2]),
    .link_east_in_addr   (west_out_addr[2]),
    .link_east_in_data   (west_out_data[2]),
    .link_east_in_credit (west_out_credit[2]),
    .link_west_out_valid (east_in_valid[1]),
    .link_west_out_token (east_in_token[1]),
    .link_west_out_done  (east_in_done[1]),
    .link_west_out_addr  (east_in_addr[1]),
    .link_west_out_data  (east_in_data[1]),
    .link_west_out_credit(east_in_credit[1]),
    .spad_valid          (spad_valid),
    .spad_ready          (spad_ready),
    .spad_addr           (spad_addr),
    .spad_data           (spad_data),
    .table_valid         (table_valid),
    .table_ready         (table_ready),
    .table_addr          (table_addr),
    .table_data          (table_data)
  );

  // Decode drain requests
  logic [3:0] req_select;
  logic [3:0] free_select;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      req_select[n] = req_valid & (req_slice == 2'(n));
      free_select[n] = grant_free_valid & (grant_free_slice == 2'(n));
    end
  end

  assign slice_req_valid[1] = req_select[1];
  assign slice_req_slot[1] = req_slot;
  assign slice_req_word[1] = req_word;
  assign slice_req_tag[1] = req_tag;
  assign slice_req_valid[2] = req_select[2];
  assign slice_req_slot[2] = req_slot;
  assign slice_req_word[2] = req_word;
  assign slice_req_tag[2] = req_tag;
  assign slice_free_valid[1] = free_select[1];
  assign slice_free_slot[1] = grant_free_slot;
  assign slice_free_valid[2] = free_select[2];
  assign slice_free_slot[2] = grant_free_slot;

  // Station far slice requests and slot frees
  station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH (13)
  ) u_req_station0 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (req_select[0]),
    .in_data  ({req_slot, req_word, req_tag}),
    .out_valid(slice_req_valid[0]),
    .out_data ({slice_req_slot[0], slice_req_word[0], slice_req_tag[0]})
  );

  station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH (13)
  ) u_req_station3 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (req_select[3]),
    .in_data  ({req_slot, req_word, req_tag}),
    .out_valid(slice_req_valid[3]),
    .out_data ({slice_req_slot[3], slice_req_word[3], slice_req_tag[3]})
  );

  station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH (2)
  ) u_free_station0 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (free_select[0]),
    .in_data  (grant_free_slot),
    .out_valid(slice_free_valid[0]),
    .out_data (slice_free_slot[0])
  );

  station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH (2)
  ) u_free_station3 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (free_select[3]),
    .in_data  (grant_free_slot),
    .out_valid(slice_free_valid[3]),
    .out_data (slice_free_slot[3])
  );

  // Station far slice responses
  logic         rsp_far_west_valid;
  logic [3:0]   rsp_far_west_tag;
  logic [127:0] rsp_far_west_data;
  logic         rsp_far_east_valid;
  logic [3:0]   rsp_far_east_tag;
  logic [127:0] rsp_far_east_data;

  station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH (132)
  ) u_rsp_station0 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (slice_rsp_valid[0]),
    .in_data  ({slice_rsp_tag[0], slice_rsp_data[0]}),
    .out_valid(rsp_far_west_valid),
    .out_data ({rsp_far_west_tag, rsp_far_west_data})
  );

  station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH (132)
  ) u_rsp_station3 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (slice_rsp_valid[3]),
    .in_data  ({slice_rsp_tag[3], slice_rsp_data[3]}),
    .out_valid(rsp_far_east_valid),
    .out_data ({rsp_far_east_tag, rsp_far_east_data})
  );

  assign rsp_west_valid = {slice_rsp_valid[1], rsp_far_west_valid};
  assign rsp_west_tag = {slice_rsp_tag[1], rsp_far_west_tag};
  assign rsp_west_data = {slice_rsp_data[1], rsp_far_west_data};
  assign rsp_east_valid = {rsp_far_east_valid, slice_rsp_valid[2]};
  assign rsp_east_tag = {rsp_far_east_tag, slice_rsp_tag[2]};
  assign rsp_east_data = {rsp_far_east_data, slice_rsp_data[2]};

  // Station far slice tokens
  logic [2:0] token_far_west_valid;
  logic [5:0] token_far_west_slot;
  logic [2:0] token_far_east_valid;
  logic [5:0] token_far_east_slot;

  station #(
    .VALID_WIDTH(3),
    .DATA_WIDTH (6)
  ) u_token_station0 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (slice_token_valid[0]),
    .in_data  (slice_token_slot[0]),
    .out_valid(token_far_west_valid),
    .out_data (token_far_west_slot)
  );

  station #(
    .VALID_WIDTH(3),
    .DATA_WIDTH (6)
  ) u_token_station3 (
    .clk_core (clk_core),
    .rst_core (rst_core),
    .in_valid (slice_token_valid[3]),
    .in_data  (slice_token_slot[3]),
    .out_valid(token_far_east_valid),
    .out_data (token_far_east_slot)
  );

  // Count tokens and release bands
  logic [7:0]  expect_count;
  logic [15:0] release_valid;

  scoreboard u_scoreboard (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .token_valid  ({token_far_east_valid, slice_token_valid[2], slice_token_valid[1], token_far_west_valid}),
    .token_slot   ({token_far_east_slot, slice_token_slot[2], slice_token_slot[1], token_far_west_slot}),
    .expect_count (expect_count),
    .release_valid(release_valid)
  );

  // Grant bands to the drain
  logic       layer_start;
  logic       layer_order;
  logic [5:0] layer_groups_m1;
  logic [9:0] layer_rows_m1;
  logic       queue_empty;

  drain_arbiter u_drain_arbiter (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .release_valid  (release_valid),
    .layer_start    (layer_start),
    .layer_order    (layer_order),
    .layer_groups_m1(layer_groups_m1),
    .layer_rows_m1  (layer_rows_m1),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_slice    (grant_slice),
    .grant_slot     (grant_slot),
    .grant_group    (grant_group),
    .grant_seq      (grant_seq),
    .queue_empty    (queue_empty)
  );

  // Count beats dropped at the strip ends
  logic [15:0] drop_count;
  logic        drop_clear;

  drop_counter u_drop_counter (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .west_valid(west_out_valid[0]),
    .west_token(west_out_token[0]),
    .east_valid(east_out_valid[3]),
    .east_token(east_out_token[3]),
    .clear     (drop_clear),
    .count     (drop_count)
  );

  // Decode register accesses
  logic        access_valid;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  layer_regs u_layer_regs (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .access_valid   (access_valid),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_relu       (cfg_relu),
    .cfg_spad_base  (cfg_spad_base),
    .layer_groups_m1(layer_groups_m1),
    .layer_order    (layer_order),
    .layer_rows_m1  (layer_rows_m1),
    .expect_count   (expect_count),
    .layer_start    (layer_start),
    .slice_ready    (slice_ready),
    .drain_idle     (drain_idle),
    .queue_empty    (queue_empty),
    .drop_count     (drop_count),
    .drop_clear     (drop_clear),
    .band_freed     (grant_free_valid),
    .table_valid    (table_valid),
    .table_ready    (table_ready),
    .table_addr     (table_addr),
    .table_data     (table_data)
  );

  // Cross the register bridge
  logic        bridge_request;
  logic [9:0]  bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        bridge_core_active;

  reg_bridge_core u_reg_bridge_core (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .sweep_done        (&slice_ready),
    .bridge_request    (bridge_request),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_wdata      (bridge_wdata),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_rdata      (bridge_rdata),
    .bridge_core_active(bridge_core_active),
    .access_valid      (access_valid),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  logic        fabric_start;
  logic [9:0]  fabric_addr;
  logic        fabric_write;
  logic [31:0] fabric_wdata;
  logic        fabric_idle;
  logic        fabric_done;
  logic        fabric_abort;
  logic [31:0] fabric_rdata;
  logic        fabric_core_active;

  reg_bridge_fabric u_reg_bridge_fabric (
    .clk_fabric        (clk_fabric),
    .rst_fabric        (rst_fabric),
    .access_start      (fabric_start),
    .access_addr       (fabric_addr),
    .access_write      (fabric_write),
    .access_wdata      (fabric_wdata),
    .access_idle       (fabric_idle),
    .access_done       (fabric_done),
    .access_abort      (fabric_abort),
    .access_rdata      (fabric_rdata),
    .core_active       (fabric_core_active),
    .bridge_request    (bridge_request),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_wdata      (bridge_wdata),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_rdata      (bridge_rdata),
    .bridge_core_active(bridge_core_active)
  );

  // Serve the AHB-Lite port
  ahb_slave u_ahb_slave (
    .clk_fabric      (clk_fabric),
    .rst_fabric      (rst_fabric),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .access_start    (fabric_start),
    .access_addr     (fabric_addr),
    .access_write    (fabric_write),
    .access_wdata    (fabric_wdata),
    .access_idle     (fabric_idle),
    .access_done     (fabric_done),
    .access_abort    (fabric_abort),
    .access_rdata    (fabric_rdata),
    .core_active     (fabric_core_active)
  );

  // Tie off top scan outputs
  assign scan_out[22:20] = '0;

  // Leave strip-end outputs unloaded
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[22:20],
                           west_in_credit[0], west_out_done[0], west_out_addr[0], west_out_data[0],
                           east_in_credit[3], east_out_done[3], east_out_addr[3], east_out_data[3]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
