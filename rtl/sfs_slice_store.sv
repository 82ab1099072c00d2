// Error and phase store interface
module sfs_slice_store (
  input  logic         clk,
  input  logic         clk_memory,
  input  logic         reset,
  input  logic         read_request,
  input  logic [2:0]   read_macro,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [13:0]  write_position,
  input  logic [15:0]  write_entry,
  output logic [127:0] word,
  output logic         enable_memory
);

  logic [7:0]   chip_enable;
  logic [7:0]   write_enable;
  logic [127:0] write_word;
  logic [127:0] read_data [8];
  logic         write_last;
  logic [2:0]   write_macro;
  logic [7:0]   write_row;
  logic         read_pending;
  logic         read_done;
  logic [2:0]   pending_macro;
  logic [2:0]   done_macro;

  // Decode the write position
  assign write_last = write_valid && (write_position[2:0] == 3'd7);
  assign write_macro = write_position[5:3];
  assign write_row = write_position[13:6];

  // Assemble the eight new entries of a macro word
  always_ff @(posedge clk_memory) begin
    for (int p = 0; p < 8; p++) begin
      if (write_valid && (write_position[2:0] == 3'(p))) begin
        write_word[16*p +: 16] <= write_entry;
      end
    end
  end

  // Drive each macro from its own registers. A read and a write of one macro
  // in one cycle only follow a protocol error, and the write then wins.
  for (genvar m = 0; m < 8; m++) begin : g_bank
    logic       read_hit;
    logic       write_hit;
    logic [7:0] address;

    assign read_hit = read_request && (read_macro == 3'(m));
    assign write_hit = write_last && (write_macro == 3'(m));

    always_ff @(posedge clk) begin
      if (reset) begin
        chip_enable[m] <= 1'b0;
        write_enable[m] <= 1'b0;
      end else begin
        chip_enable[m] <= read_hit || write_hit;
        write_enable[m] <= write_hit;
      end
    end

    always_ff @(posedge clk_memory) begin
      if (write_hit) begin
        address <= write_row;
      end else if (read_hit) begin
        address <= read_row;
      end
    end

    sfs_sram_256x128 u_ram (
      .clk(clk),
      .chip_enable(chip_enable[m]),
      .write_enable(write_enable[m]),
      .address(address),
      .write_data(write_word),
      .read_data(read_data[m])
    );
  end

  // Follow a read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_done <= read_pending;
    end
  end

  // Capture the word in the cycle after the macro read it, since the macro
  // output is only defined for one cycle
  always_ff @(posedge clk_memory) begin
    if (read_request) begin
      pending_macro <= read_macro;
    end
    if (read_pending) begin
      done_macro <= pending_macro;
    end
    if (read_done) begin
      word <= read_data[done_macro];
    end
  end

  assign enable_memory = read_request || read_pending || read_done || write_valid || (|write_enable) || reset;

endmodule
