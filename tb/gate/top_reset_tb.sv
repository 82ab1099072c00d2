// Top four-state reset testbench
`timescale 1ps / 1ps
module top_reset_tb;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int PCLK_RESET_CYCLES = 8;
  localparam int CLK_IDLE_CYCLES = 64;
  localparam int PCLK_IDLE_CYCLES = 48;

  // Each reset passes a two-stage synchronizer and resets the logic of its
  // domain on the next edge, so the outputs of both domains are known after
  // the third edge of their clock that samples the reset low.
  localparam int FIRST_CHECKED_EDGE = 3;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  wire          east_valid;
  wire  [127:0] east_data;
  wire  [5:0]   east_exp;
  wire  [7:0]   east_tag;
  wire          tgt_tready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [15:0]  scan_out;
  int           clk_edges = 0;
  int           pclk_edges = 0;
  int           samples = 0;
  int           unknowns = 0;

  // Run clk at 1.08 GHz and pclk at 100 MHz from an unrelated phase
  always #463 clk = ~clk;

  initial begin
    #1700;
    forever #5000 pclk = ~pclk;
  end

  // Hold every input idle
  sfs_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(1'b0),
    .west_data(128'd0),
    .west_exp(6'd0),
    .west_tag(8'd0),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_exp(east_exp),
    .east_tag(east_tag),
    .tgt_tvalid(1'b0),
    .tgt_tready(tgt_tready),
    .tgt_tdata(64'd0),
    .tgt_tlast(1'b0),
    .tgt_tuser(2'd0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Report an unknown output
  task automatic check_known(input string name, input logic [127:0] value, input int width, input int edge_count);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("four-state: %0s bit %0d is %b after edge %0d of its clock", name, b, value[b], edge_count);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Sample the clk outputs mid-cycle
  // The east data, exponent and tag are zero while east_valid is low, so they
  // are checked too. scan_out is defined only in shift mode and is not.
  always @(negedge clk) begin
    if (clk_edges >= FIRST_CHECKED_EDGE) begin
      samples++;
      check_known("east_valid", east_valid, 1, clk_edges);
      check_known("east_data", east_data, 128, clk_edges);
      check_known("east_exp", east_exp, 6, clk_edges);
      check_known("east_tag", east_tag, 8, clk_edges);
      check_known("tgt_tready", tgt_tready, 1, clk_edges);
    end
  end

  // Sample the pclk outputs mid-cycle
  // apb_prdata is zero outside a read's completing cycle, so it is checked.
  always @(negedge pclk) begin
    if (pclk_edges >= FIRST_CHECKED_EDGE) begin
      samples++;
      check_known("apb_prdata", apb_prdata, 32, pclk_edges);
      check_known("apb_pready", apb_pready, 1, pclk_edges);
      check_known("apb_pslverr", apb_pslverr, 1, pclk_edges);
      check_known("irq", irq, 1, pclk_edges);
    end
  end

  // Release each reset after its minimum length and margin
  initial begin
    $display("four-state: rst_n low for %0d clk cycles, presetn low for %0d pclk cycles, checked from edge %0d",
             CLK_RESET_CYCLES, PCLK_RESET_CYCLES, FIRST_CHECKED_EDGE);
    wait (clk_edges == CLK_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: rst_n released after clk edge %0d", clk_edges);
  end

  initial begin
    wait (pclk_edges == PCLK_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    $display("four-state: presetn released after pclk edge %0d", pclk_edges);
  end

  // Run idle and judge
  initial begin
    wait (clk_edges >= CLK_RESET_CYCLES + CLK_IDLE_CYCLES && pclk_edges >= PCLK_RESET_CYCLES + PCLK_IDLE_CYCLES);
    @(negedge pclk);
    $display("four-state: %0d clk and %0d pclk edges, %0d samples, %0d unknown output bits",
             clk_edges, pclk_edges, samples, unknowns);
    if (unknowns != 0 || samples == 0) begin
      $fatal(1, "four-state: FAIL");
    end
    $display("four-state: PASS");
    $finish;
  end

endmodule
