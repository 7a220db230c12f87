// Registered wrapper around one 256x128 trial buffer SRAM.
module rdoq_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic         request_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         read_macro_q;     // macro output holds the word read last cycle
  logic [127:0] macro_data;
  logic         read_clk;
  logic         pin_clk;

  // MACRO PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= write;
    end
  end

  // The address and write data registers load only in a request cycle:
  // the macro reads them only while ce_in (request_q) is high, the cycle
  // after such a load.
  rdoq_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (request_q)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_macro_q <= request_q && !write_q;
      read_valid <= read_macro_q;
    end
  end

  rdoq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_macro_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
