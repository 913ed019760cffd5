// AHB-Lite register slave
module ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        access_start,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic        access_abort,
  input  logic [31:0] access_rdata,
  input  logic        core_active
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BRIDGE,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic        phase_valid;
  logic [9:0]  phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic        transfer_request;
  logic        phase_valid_next;
  logic        phase_first;
  logic        phase_fresh;
  logic        phase_cut;
  logic        finish_q;
  logic        phase_open;
  logic        phase_bad;

  assign transfer_request = ahb_hsel & ahb_htrans[1];
  assign phase_valid_next = ahb_hready ? transfer_request : phase_valid;

  // Capture address phase
  // These flops have no reset and load whenever the bus is ready, so an address
  // phase seen while the fabric reset is being released is kept and served after it.
  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      phase_valid <= transfer_request;
      phase_addr <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
      phase_size <= ahb_hsize;
    end
  end

  // Mark first data phase cycle
  always_ff @(posedge clk_fabric) begin
    phase_first <= ahb_hready & transfer_request;
  end

  // Mark data phases cut by a reset
  // A data phase that the fabric reset finds under way is held until the reset
  // ends and then ended with ERROR, so its access is never performed a second
  // time. A data phase still in its first cycle at the reset's first edge has
  // started nothing, since no access starts while rst_fabric is high, so it is
  // fresh like an address phase taken in the reset, and is served after it.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric) begin
      phase_fresh <= 1'b0;
    end else if (ahb_hready) begin
      phase_fresh <= transfer_request;
    end else if (phase_first) begin
      phase_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      phase_cut <= 1'b0;
    end else if (rst_fabric && !phase_fresh && !phase_first) begin
      phase_cut <= 1'b1;
    end
  end

  // Decide first data phase cycle
  assign phase_open = (state == STATE_IDLE) & phase_valid & ~ready_q;
  assign phase_bad = (phase_size != 3'd2) | ~core_active | phase_cut;

  // Start no access in the reset
  assign access_start = phase_open & ~phase_bad & access_idle & ~rst_fabric;
  assign access_addr = phase_addr;
  assign access_write = phase_write;
  assign access_wdata = ahb_hwdata;

  // Sequence data phase
  // The sequencer takes the reset from the tree register alone, so it stops at
  // the second edge after rst_fabric_n falls. finish_q marks the cycle after a
  // bridge access completes, whose OKAY the outputs withhold in that case.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      state <= STATE_IDLE;
      ready_q <= ~phase_valid_next;
      error_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      finish_q <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (phase_open & phase_bad) begin
            state <= STATE_ERROR;
            error_q <= 1'b1;
          end else if (access_start) begin
            state <= STATE_BRIDGE;
          end else if (!phase_open) begin
            error_q <= 1'b0;
            if (ahb_hready) begin
              ready_q <= ~transfer_request;
            end
          end
        end
        STATE_BRIDGE: begin
          if (access_done) begin
            state <= STATE_IDLE;
            ready_q <= 1'b1;
            finish_q <= 1'b1;
          end else if (access_abort) begin
            state <= STATE_ERROR;
            error_q <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // Register read data
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      rdata_q <= '0;
    end else if ((state == STATE_BRIDGE) && access_done) begin
      rdata_q <= access_rdata;
    end
  end

  // Ignore byte lanes and BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Withhold responses begun as the reset arrives
  // In the cycle after the reset's first edge an OKAY completion is turned into
  // a wait state and a first ERROR cycle into an OKAY wait state, so that the
  // access is ended with ERROR after the reset. A second ERROR cycle is kept,
  // since the protocol lets no wait state follow a first one.
  assign ahb_hreadyout = ready_q & ~(rst_fabric & finish_q);
  assign ahb_hresp = error_q & ~(rst_fabric & ~ready_q);
  assign ahb_hrdata = rdata_q;

endmodule
