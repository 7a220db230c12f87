// Registered wrapper around one 256x64 CDF SRAM.
module rdoq_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_macro_q;     // macro output holds the word read last cycle
  logic [63:0] macro_data;
  logic        data_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      read_macro_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_q <= request;
      read_macro_q <= request_q && !write_q;
      read_valid <= read_macro_q;
    end
  end

  // PIN AND READ REGISTERS
  // One gate serves both groups. The pin registers also load in a read-data
  // cycle and the read register in a request cycle, which is harmless because
  // ce_in and read_valid qualify them.
  rdoq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (request || read_macro_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    read_data <= macro_data;
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (request_q)
  );

endmodule
