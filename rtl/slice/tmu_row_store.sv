// ============================================================================
// tmu_row_store.sv
// Even and odd SRAM ranks of the row store
// ============================================================================

module tmu_row_store
  import tmu_pkg::*;
(
  input  logic                      clk,

  input  logic                      read,
  input  logic [LINE_ADDR_BITS-2:0] read_even_address,
  input  logic [LINE_ADDR_BITS-2:0] read_odd_address,

  input  logic                      write,
  input  logic [LINE_ADDR_BITS-1:0] write_line,
  input  logic [LINE_BITS-1:0]      write_data,

  output logic [LINE_BITS-1:0]      even_data,
  output logic [LINE_BITS-1:0]      odd_data
);

  localparam int ADDRESS_BITS = LINE_ADDR_BITS - 1;

  logic                    even_enable;
  logic                    odd_enable;
  logic [ADDRESS_BITS-1:0] even_address;
  logic [ADDRESS_BITS-1:0] odd_address;

  // Rank enables
  assign even_enable = read || (write && !write_line[0]);
  assign odd_enable  = read || (write && write_line[0]);

  // Addresses
  assign even_address = write ? write_line[LINE_ADDR_BITS-1:1] : read_even_address;
  assign odd_address  = write ? write_line[LINE_ADDR_BITS-1:1] : read_odd_address;

  // Even rank
  tmu_sram u_even_0 (
    .clk        (clk),
    .enable     (even_enable),
    .write      (write),
    .address    (even_address),
    .write_data (write_data[63:0]),
    .read_data  (even_data[63:0])
  );

  tmu_sram u_even_1 (
    .clk        (clk),
    .enable     (even_enable),
    .write      (write),
    .address    (even_address),
    .write_data (write_data[127:64]),
    .read_data  (even_data[127:64])
  );

  tmu_sram u_even_2 (
    .clk        (clk),
    .enable     (even_enable),
    .write      (write),
    .address    (even_address),
    .write_data (write_data[191:128]),
    .read_data  (even_data[191:128])
  );

  tmu_sram u_even_3 (
    .clk        (clk),
    .enable     (even_enable),
    .write      (write),
    .address    (even_address),
    .write_data (write_data[255:192]),
    .read_data  (even_data[255:192])
  );

  // Odd rank
  tmu_sram u_odd_0 (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (write),
    .address    (odd_address),
    .write_data (write_data[63:0]),
    .read_data  (odd_data[63:0])
  );

  tmu_sram u_odd_1 (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (write),
    .address    (odd_address),
    .write_data (write_data[127:64]),
    .read_data  (odd_data[127:64])
  );

  tmu_sram u_odd_2 (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (write),
    .address    (odd_address),
    .write_data (write_data[191:128]),
    .read_data  (odd_data[191:128])
  );

  tmu_sram u_odd_3 (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (write),
    .address    (odd_address),
    .write_data (write_data[255:192]),
    .read_data  (odd_data[255:192])
  );

endmodule
