`timescale 1ns/1ps
// Four-state check that no control output is unknown once both resets have acted.
module olbia_fxs_xcheck;

  localparam int NUM_CLIENTS = 32;

  logic                   core_clk      = 1'b0;
  logic                   apb_clk       = 1'b0;
  logic                   core_rst_n    = 1'b1;
  logic                   apb_rst_n     = 1'b1;
  logic                   cl_valid      = 1'b0;
  logic [5:0]             cl_client     = '0;
  logic [3:0]             cl_count      = '0;
  logic [527:0]           cl_data       = '0;
  logic [NUM_CLIENTS-1:0] cl_ready;
  logic [3:0]             pcs_req       = '0;
  logic [527:0]           pcs_data;
  logic [3:0]             pcs_count;
  logic                   mgmt_valid    = 1'b0;
  logic [1:0]             mgmt_instance = '0;
  logic                   mgmt_channel  = 1'b0;
  logic [65:0]            mgmt_data     = '0;
  logic                   mgmt_ready;
  logic                   apb_psel      = 1'b0;
  logic                   apb_penable   = 1'b0;
  logic                   apb_pwrite    = 1'b0;
  logic [11:0]            apb_paddr     = '0;
  logic [31:0]            apb_pwdata    = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en       = 1'b0;
  logic [15:0]            scan_in       = '0;
  logic [15:0]            scan_out;

  olbia_fxs dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .cl_valid      (cl_valid),
    .cl_client     (cl_client),
    .cl_count      (cl_count),
    .cl_data       (cl_data),
    .cl_ready      (cl_ready),
    .pcs_req       (pcs_req),
    .pcs_data      (pcs_data),
    .pcs_count     (pcs_count),
    .mgmt_valid    (mgmt_valid),
    .mgmt_instance (mgmt_instance),
    .mgmt_channel  (mgmt_channel),
    .mgmt_data     (mgmt_data),
    .mgmt_ready    (mgmt_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // CHECKS
  int  core_edges    = 0;     // core edges since core_rst_n was sampled high
  int  apb_edges     = 0;
  bit  checking      = 1'b0;
  int  control_faults = 0;
  int  data_faults    = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      core_edges <= 0;
    else
      core_edges <= core_edges + 1;

  always @(posedge apb_clk)
    if (!apb_rst_n)
      apb_edges <= 0;
    else
      apb_edges <= apb_edges + 1;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(cl_ready) || $isunknown(pcs_count) || $isunknown(mgmt_ready) ||
          $isunknown(scan_out)) begin
        if (control_faults < 5)
          $display("%t: unknown core control output: cl_ready %h pcs_count %h mgmt_ready %b",
                   $realtime, cl_ready, pcs_count, mgmt_ready);
        control_faults++;
      end
      if ($isunknown(pcs_data)) begin
        if (data_faults < 5)
          $display("%t: unknown pcs_data with pcs_count %h", $realtime, pcs_count);
        data_faults++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        if (control_faults < 5)
          $display("%t: unknown APB control output: apb_pready %b apb_pslverr %b",
                   $realtime, apb_pready, apb_pslverr);
        control_faults++;
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        if (data_faults < 5)
          $display("%t: unknown apb_prdata with apb_pready", $realtime);
        data_faults++;
      end
    end
  end

  // STIMULUS
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int w = 0; w < 40 && apb_pready !== 1'b1; w++)
      @(negedge apb_clk);
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #2.3;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #40.0;
    apb_rst_n  = 1'b1;
    #3.0;
    core_rst_n = 1'b1;
    while (core_edges < 34 || apb_edges < 2)
      @(posedge core_clk);
    checking = 1'b1;
    repeat (100)
      @(negedge core_clk);

    // a little traffic with every port in use
    apb_write(12'h014, 32'd2);
    apb_write(12'h400, 32'h0000_0080);
    apb_write(12'h404, 32'h0000_0081);
    apb_write(12'h100, 32'h0000_8301);
    @(negedge core_clk);
    pcs_req = 4'd8;
    for (int k = 0; k < 400; k++) begin
      @(negedge core_clk);
      mgmt_valid    = (k % 7 == 0);
      mgmt_instance = 2'(k);
      mgmt_channel  = k[3];
      mgmt_data     = {64'(k), 2'b01};
      cl_valid      = cl_ready[0] && (k % 3 == 0);
      cl_client     = 6'd0;
      cl_count      = 4'd4;
      cl_data       = {8{{64'(k), 2'b01}}};
    end
    pcs_req    = 4'd0;
    cl_valid   = 1'b0;
    mgmt_valid = 1'b0;
    repeat (50)
      @(negedge core_clk);

    if (control_faults == 0 && data_faults == 0)
      $display("XCHECK PASS: no output unknown after reset");
    else if (control_faults == 0)
      $display("XCHECK PASS: control outputs known; %0d cycles with unknown data outputs", data_faults);
    else begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", control_faults);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
