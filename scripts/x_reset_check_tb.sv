// Four-state reset check of the strip
`timescale 1ns/1ps

module x_reset_check_tb;

  localparam real CORE_PERIOD_NS = 0.937;
  localparam real FABRIC_HALF_NS = 0.938;
  localparam real RESET_NS = 16.0;
  localparam int CORE_SETTLE_EDGES = 4;
  localparam int FABRIC_SETTLE_EDGES = 4;
  localparam int RUN_EDGES = 400;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [22:0]  scan_out;
  logic         core_ready [4];
  logic         spad_valid;
  logic [15:0]  spad_addr;
  logic [255:0] spad_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  int           errors = 0;
  int           core_edges = 0;
  int           fabric_edges = 0;

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.311;
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_HALF_NS);
      clk_fabric = 1'b0;
      #(FABRIC_HALF_NS);
    end
  end

  huia_acc dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (23'd0),
    .scan_out     (scan_out),
    .core0_valid  (1'b0),
    .core0_ready  (core_ready[0]),
    .core0_done   (1'b0),
    .core0_dest   (2'd0),
    .core0_addr   (9'd0),
    .core0_data   (128'd0),
    .core1_valid  (1'b0),
    .core1_ready  (core_ready[1]),
    .core1_done   (1'b0),
    .core1_dest   (2'd0),
    .core1_addr   (9'd0),
    .core1_data   (128'd0),
    .core2_valid  (1'b0),
    .core2_ready  (core_ready[2]),
    .core2_done   (1'b0),
    .core2_dest   (2'd0),
    .core2_addr   (9'd0),
    .core2_data   (128'd0),
    .core3_valid  (1'b0),
    .core3_ready  (core_ready[3]),
    .core3_done   (1'b0),
    .core3_dest   (2'd0),
    .core3_addr   (9'd0),
    .core3_data   (128'd0),
    .spad_valid   (spad_valid),
    .spad_ready   (1'b1),
    .spad_addr    (spad_addr),
    .spad_data    (spad_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp)
  );

  // Check the core-domain outputs once the core reset has acted
  always @(negedge clk_core) begin
    core_edges++;
    if (core_edges > CORE_SETTLE_EDGES) begin
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(core_ready[n])) begin
          report($sformatf("core%0d_ready", n), $sformatf("%b", core_ready[n]));
        end
      end
      if ($isunknown(spad_valid)) begin
        report("spad_valid", $sformatf("%b", spad_valid));
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  // Check the fabric-domain outputs once the fabric reset has acted
  always @(negedge clk_fabric) begin
    fabric_edges++;
    if (fabric_edges > FABRIC_SETTLE_EDGES) begin
      if ($isunknown(ahb_hreadyout)) begin
        report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        report("ahb_hresp", $sformatf("%b", ahb_hresp));
      end
    end
  end

  function automatic void report(string name, string value);
    errors++;
    if (errors <= 20) begin
      $display("x-check: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Read STATUS once the core domain is up, and wait for the answer
  task automatic read_status();
    int waits;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h010;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      @(negedge clk_fabric);
      waits++;
    end
    $display("x-check: STATUS read ended after %0d wait states, hresp %b, hrdata %h", waits, ahb_hresp,
             ahb_hrdata);
  endtask

  initial begin
    $display("x-check: both resets low from time 0 for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    $display("x-check: resets released at %0.3f ns", $realtime);
    repeat (RUN_EDGES) @(posedge clk_core);
    read_status();
    repeat (20) @(posedge clk_core);
    if (errors != 0) begin
      $error("x-check: %0d unknown control outputs after reset", errors);
    end else begin
      $display("x-check: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
