// Target image store
module sfs_target_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          beat_valid,
  input  logic [13:0]   beat_number,
  input  logic          use_target,
  input  logic          front,
  input  logic          write_valid,
  input  logic          write_buffer,
  input  logic          write_half,
  input  logic [7:0]    write_addr,
  input  logic [1023:0] write_data,
  output logic [3:0]    tgt_valid,
  output logic [31:0]   tgt_pixel
);

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [3:0]    ram_ce;
    logic [3:0]    ram_we;
    logic [31:0]   ram_addr;
    logic [1023:0] ram_rd;

    sfs_target_reader #(
      .EAST(k >= 2)
    ) u_reader (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_number(beat_number),
      .use_target(use_target),
      .front(front),
      .write_valid(write_valid),
      .write_buffer(write_buffer),
      .write_half(write_half),
      .write_addr(write_addr),
      .ram_ce(ram_ce),
      .ram_we(ram_we),
      .ram_addr(ram_addr),
      .ram_rd(ram_rd),
      .tgt_valid(tgt_valid[k]),
      .tgt_pixel(tgt_pixel[8*k +: 8])
    );

    // Buffer b, rows 128h to 128h+127
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar h = 0; h < 2; h++) begin : g_half
        sfs_sram_256x256 u_ram (
          .clk(clk),
          .ce_in(ram_ce[2*b+h]),
          .we_in(ram_we[2*b+h]),
          .addr_in(ram_addr[8*(2*b+h) +: 8]),
          .wd_in(write_data[256*k +: 256]),
          .rd_out(ram_rd[256*(2*b+h) +: 256])
        );
      end
    end
  end

endmodule
