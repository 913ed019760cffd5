// Core reset cases: a core reset that falls at each point of a register read
// The read is of SPAD_BASE, written just before with a value of its own. rst_core_n falls in
// steps of 0.1 ns, from 0.9 ns before the clk_fabric edge that ends the read's address phase to
// about 1 ns after the end of a read without a reset, and stays low for 16 ns. An access that the
// reset meets in progress ends with ERROR, or with OKAY if the core half had already performed
// it, and a read that ends OKAY carries the value that the register held before the reset.
`timescale 1ns/1ps
module core_reset_read_cases_tb;

  localparam real CORE_HALF_NS = 0.4685;
  localparam real FABRIC_HALF_NS = 0.938;
  localparam real RESET_NS = 16.0;
  localparam real STEP_NS = 0.1;
  localparam logic [11:0] REG_SPAD_BASE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        power_up = 1'b1;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [22:0]  scan_out;
  logic [3:0]   core_ready;
  logic         spad_valid;
  logic [15:0]  spad_addr;
  logic [255:0] spad_data;

  int  errors = 0;
  real address_time = 0.0;
  real end_time = 0.0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // The strip is the only slave, and the bus is ready at power-up
  assign ahb_hready = ahb_hreadyout | power_up;

  initial begin
    #0.311;
    forever #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;
  end

  huia_acc u_dut (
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
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp)
  );

  function automatic void fail(string message);
    $display("FAIL %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // One transfer; status 0 OKAY, 1 ERROR, 3 hung. address_time is the edge that ends the
  // address phase and end_time the edge that ends the data phase.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int status);
    int waits;
    bit error_first;
    status = 3;
    error_first = 1'b0;
    rdata = '0;
    @(negedge clk_fabric);
    for (waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
      if (waits == 3000) begin
        return;
      end
      @(negedge clk_fabric);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    address_time = $realtime;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    for (waits = 0; waits < 3000; waits++) begin
      #(FABRIC_HALF_NS - 0.005);
      if (ahb_hreadyout === 1'b1) begin
        status = ahb_hresp === 1'b1 ? 1 : 0;
        rdata = ahb_hrdata;
        @(posedge clk_fabric);
        end_time = $realtime;
        if (status == 1 && !error_first) begin
          fail("ERROR response without its first cycle");
        end
        return;
      end
      error_first = ahb_hresp === 1'b1;
      @(negedge clk_fabric);
    end
  endtask

  // Poll STATUS until the core domain answers
  task automatic wait_core_up();
    logic [31:0] data;
    int status;
    int tries;
    for (tries = 0; tries < 400; tries++) begin
      transfer(1'b0, REG_STATUS, '0, data, status);
      if (status == 0) begin
        return;
      end
      if (status != 1) begin
        fail("STATUS read hung");
        return;
      end
    end
    fail("core domain never answered");
  endtask

  task automatic write_base(input logic [31:0] value);
    logic [31:0] data;
    int status;
    transfer(1'b1, REG_SPAD_BASE, value, data, status);
    if (status != 0) begin
      fail($sformatf("SPAD_BASE write ended with status %0d", status));
    end
  endtask

  // Read SPAD_BASE without a reset, for the length of a read
  task automatic plain_read(input logic [31:0] value, output real length_ns);
    logic [31:0] data;
    int status;
    write_base(value);
    transfer(1'b0, REG_SPAD_BASE, '0, data, status);
    if (status != 0 || data !== value) begin
      fail($sformatf("SPAD_BASE read without a reset ended with status %0d and data %h, expected OKAY and %h",
                     status, data, value));
    end
    length_ns = end_time - address_time;
  endtask

  // A core reset at each point of a read, from before its address phase ends to after its data phase
  int okay_count = 0;
  int error_count = 0;
  real okay_first = -1.0;
  real error_last = -1.0;

  // +sweep_from=NS moves the first fall, so that a sweep that misses the access is seen to fail
  task automatic cut_reads(input real length_ns, input real sweep_from);
    logic [31:0] value;
    logic [31:0] data;
    int status;
    int steps;
    real offset;
    steps = int'((length_ns + 2.0) / STEP_NS);
    for (int step = 0; step < steps; step++) begin
      offset = sweep_from + STEP_NS * step;
      value = {16'd0, 16'hA000 + 16'(step)};
      write_base(value);
      repeat (2) @(posedge clk_fabric);
      fork
        transfer(1'b0, REG_SPAD_BASE, '0, data, status);
        begin
          wait (ahb_hsel === 1'b1);
          #(FABRIC_HALF_NS + offset);
          rst_core_n = 1'b0;
          #(RESET_NS);
          rst_core_n = 1'b1;
        end
      join
      $display("NOTE fall %0.2f ns after the address phase: %s, data %h", offset,
               status == 0 ? "OKAY" : (status == 1 ? "ERROR" : "hung"), data);
      if (status > 1) begin
        fail($sformatf("fall %0.2f ns: read hung", offset));
      end else if (status == 0) begin
        okay_count++;
        if (okay_first < 0.0) begin
          okay_first = offset;
        end
        if (data !== value) begin
          fail($sformatf("fall %0.2f ns: OKAY read of SPAD_BASE returned %h, which held %h", offset, data, value));
        end
      end else begin
        error_count++;
        error_last = offset;
      end
      wait_core_up();
    end
  endtask

  // Stop a run that hangs
  initial begin
    #200000.0;
    $display("CORE RESET CASES FAIL: watchdog");
    $error("core reset cases hung");
    $finish;
  end

  initial begin
    real length_ns;
    real sweep_from;
    if (!$value$plusargs("sweep_from=%f", sweep_from)) begin
      sweep_from = -0.9;
    end
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #20.0;
    power_up = 1'b0;
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    wait_core_up();
    $display("NOTE core domain up at %0.3f ns", $realtime);
    plain_read(32'h0000_5A3C, length_ns);
    $display("NOTE a read without a reset takes %0.3f ns from its address phase to its end", length_ns);
    cut_reads(length_ns, sweep_from);
    $display("NOTE %0d reads ended OKAY, %0d ERROR; the first OKAY at %0.2f ns, the last ERROR at %0.2f ns",
             okay_count, error_count, okay_first, error_last);
    if (okay_count == 0 || error_count == 0) begin
      fail("the falls did not give both outcomes, so the sweep missed the access");
    end
    if (errors == 0) begin
      $display("CORE RESET CASES PASS");
    end else begin
      $display("CORE RESET CASES FAIL: %0d errors", errors);
      $error("core reset cases failed");
    end
    $finish;
  end

endmodule
