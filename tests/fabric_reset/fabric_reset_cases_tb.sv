// Fabric reset cases
`timescale 1ns/1ps
module fabric_reset_cases_tb;

  localparam real CORE_HALF_NS = 0.4685;
  localparam real FABRIC_HALF_NS = 0.938;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h020;
  localparam logic [11:0] REG_TABLE_SCALE = 12'h028;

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
  int  fabric_low_edges = 0;
  bit  error_first = 1'b0;
  bit  address_taken = 1'b0;
  real fall_time = 0.0;
  bit  fall_in_last_cycle = 1'b0;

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

  // Count reset edges
  always @(posedge clk_fabric) begin
    fabric_low_edges = rst_fabric_n ? 0 : fabric_low_edges + 1;
  end

  // Check every cycle's response just before its closing edge
  always @(negedge clk_fabric) begin
    #(FABRIC_HALF_NS - 0.005);
    if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
      fail("ERROR response lost its second cycle");
    end
    if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
      fail("ERROR response without its first cycle");
    end
    error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (fabric_low_edges >= 2 && (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)) begin
      fail("ahb_hresp or ahb_hrdata is not 0 from the second edge of a fabric reset");
    end
  end

  // One transfer; status 0 OKAY, 1 ERROR, 3 hung
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output int status);
    int waits;
    status = 3;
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
    ahb_hsize = size;
    @(posedge clk_fabric);
    address_taken = ahb_hreadyout === 1'b1;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
    for (waits = 0; waits < 3000; waits++) begin
      #(FABRIC_HALF_NS - 0.005);
      if (ahb_hreadyout === 1'b1) begin
        status = ahb_hresp === 1'b1 ? 1 : 0;
        rdata = ahb_hrdata;
        @(posedge clk_fabric);
        return;
      end
      @(negedge clk_fabric);
    end
  endtask

  task automatic read_index(output logic [7:0] index);
    logic [31:0] data;
    int status;
    transfer(1'b0, REG_TABLE_INDEX, 3'd2, '0, data, status);
    if (status != 0) begin
      fail($sformatf("TABLE_INDEX read ended with status %0d", status));
    end
    index = data[7:0];
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    fall_time = $realtime;
    fall_in_last_cycle = ahb_hreadyout === 1'b1;
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  // Judge one cut write to TABLE_SCALE by the change of TABLE_INDEX
  task automatic judge(string name, int size, int status, int advance, bit held_only);
    string outcome;
    outcome = status == 0 ? "OKAY" : (status == 1 ? "ERROR" : "hung");
    $display("NOTE %s: %s, TABLE_INDEX advanced by %0d", name, outcome, advance);
    if (status > 1) begin
      fail($sformatf("%s: transfer hung", name));
    end
    if (advance > 1) begin
      fail($sformatf("%s: write performed %0d times", name, advance));
    end
    if (size != 2 && advance != 0) begin
      fail($sformatf("%s: write of size %0d took effect", name, size));
    end
    if (status == 0 && advance != 1) begin
      fail($sformatf("%s: OKAY without the write", name));
    end
    if (held_only && status == 0 && advance == 1) begin
      return;
    end
    if (!held_only && status == 0 && !fall_in_last_cycle) begin
      fail($sformatf("%s: OKAY although rst_fabric_n fell before the last cycle", name));
    end
  endtask

  // Reset at each point of a write, sizes 0 and 2
  task automatic cut_writes();
    logic [7:0] index_before;
    logic [7:0] index_after;
    logic [31:0] data;
    int status;
    for (int size = 0; size <= 2; size += 2) begin
      for (int step = 0; step < 64; step++) begin
        read_index(index_before);
        repeat (4) @(posedge clk_fabric);
        fork
          transfer(1'b1, REG_TABLE_SCALE, 3'(size), 32'h0001_0001, data, status);
          begin
            wait (ahb_hsel === 1'b1);
            #(FABRIC_HALF_NS + 0.25 * step - 0.9);
            pulse_fabric_reset(16.0);
          end
        join
        repeat (6) @(posedge clk_fabric);
        read_index(index_after);
        judge($sformatf("size %0d, fall %0.2f ns after the address phase", size, 0.25 * step - 0.9), size, status,
              int'(index_after - index_before), 1'b0);
      end
    end
  endtask

  // A second reset at each point index_after the first, with an access held through the first
  task automatic second_resets();
    logic [7:0] index_before;
    logic [7:0] index_after;
    logic [31:0] data;
    int status;
    for (int step = 0; step < 40; step++) begin
      read_index(index_before);
      fork
        begin
          @(negedge clk_fabric);
          rst_fabric_n = 1'b0;
          repeat (3) @(negedge clk_fabric);
          transfer(1'b1, REG_TABLE_SCALE, 3'd2, 32'h0001_0001, data, status);
        end
        begin
          @(negedge clk_fabric);
          #16.0;
          rst_fabric_n = 1'b1;
          #(0.25 * step);
          pulse_fabric_reset(16.0);
        end
      join
      repeat (6) @(posedge clk_fabric);
      read_index(index_after);
      judge($sformatf("held access, second fall %0.2f ns after the first release", 0.25 * step), 2, status,
            int'(index_after - index_before), 1'b1);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #100000.0;
    $display("FABRIC RESET CASES FAIL: watchdog");
    $error("fabric reset cases hung");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int status;
    int tries;
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #20.0;
    power_up = 1'b0;
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    for (tries = 0; tries < 400; tries++) begin
      transfer(1'b0, REG_STATUS, 3'd2, '0, data, status);
      if (status == 0) begin
        break;
      end
    end
    if (status != 0) begin
      fail("core domain never answered");
    end
    $display("NOTE core domain up at %0.3f ns", $realtime);
    cut_writes();
    second_resets();
    if (errors == 0) begin
      $display("FABRIC RESET CASES PASS");
    end else begin
      $display("FABRIC RESET CASES FAIL: %0d errors", errors);
      $error("fabric reset cases failed");
    end
    $finish;
  end

endmodule
