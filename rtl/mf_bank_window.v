// One window copy: even lines in one macro, odd lines in the other. A read
// of lines L and L+1 takes one word from each macro, and in the next cycle
// the aligner turns the 64 bytes into the compare field of the candidate.
module mf_bank_window (
  input  wire         clk,
  input  wire         scan_mode,
  input  wire         write,
  input  wire [6:0]   write_line,
  input  wire [255:0] write_data,
  input  wire         read,
  input  wire [6:0]   read_line,
  input  wire         align_odd,
  input  wire [5:0]   align_shift,
  output wire [279:0] field
);

  wire [255:0] even_data;
  wire [255:0] odd_data;
  wire [5:0]   even_address;
  wire [5:0]   odd_address;

  // The even macro holds line L+1 when L is odd
  assign even_address = write ? write_line[6:1] : read_line[6:1] + {5'd0, read_line[0]};
  assign odd_address = write ? write_line[6:1] : read_line[6:1];

  mf_sram_64x256 u_even (
    .clk        (clk),
    .enable     ((read | (write & ~write_line[0])) & ~scan_mode),
    .write      (write),
    .address    (even_address),
    .write_data (write_data),
    .read_data  (even_data)
  );

  mf_sram_64x256 u_odd (
    .clk        (clk),
    .enable     ((read | (write & write_line[0])) & ~scan_mode),
    .write      (write),
    .address    (odd_address),
    .write_data (write_data),
    .read_data  (odd_data)
  );

  // Field byte k is byte (align_shift + k) of line L and L+1 behind three
  // spare bytes, so that it lines up with lookahead byte k.
  wire [511:0] lines;
  wire [535:0] extended;
  wire [535:0] shifted;

  assign lines = align_odd ? {even_data, odd_data} : {odd_data, even_data};
  assign extended = {lines, 24'd0};
  assign shifted = extended >> {align_shift, 3'b000};
  assign field = shifted[279:0];

endmodule
