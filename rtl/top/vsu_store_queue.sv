// ----------------------------------------------------------------------------
// vsu_store_queue.sv: 64-line store queue in ten SRAMs
// ----------------------------------------------------------------------------
module vsu_store_queue (
  input  logic         clk,

  input  logic [3:0]   column_write,
  input  logic [23:0]  column_row,
  input  logic [511:0] column_data,

  input  logic         line_write,
  input  logic [5:0]   line_row,
  input  logic [63:0]  line_enables,
  input  logic [63:0]  line_address_row,

  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [511:0] read_data,
  output logic [63:0]  read_enables,
  output logic [63:0]  read_address_row
);

  // Column 0
  vsu_sram_64x64 u_data0_lo (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[63:0]),
    .write_en   (column_write[0]),
    .write_addr (column_row[5:0]),
    .write_data (column_data[63:0])
  );

  vsu_sram_64x64 u_data0_hi (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[127:64]),
    .write_en   (column_write[0]),
    .write_addr (column_row[5:0]),
    .write_data (column_data[127:64])
  );

  // Column 1
  vsu_sram_64x64 u_data1_lo (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[191:128]),
    .write_en   (column_write[1]),
    .write_addr (column_row[11:6]),
    .write_data (column_data[191:128])
  );

  vsu_sram_64x64 u_data1_hi (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[255:192]),
    .write_en   (column_write[1]),
    .write_addr (column_row[11:6]),
    .write_data (column_data[255:192])
  );

  // Column 2
  vsu_sram_64x64 u_data2_lo (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[319:256]),
    .write_en   (column_write[2]),
    .write_addr (column_row[17:12]),
    .write_data (column_data[319:256])
  );

  vsu_sram_64x64 u_data2_hi (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[383:320]),
    .write_en   (column_write[2]),
    .write_addr (column_row[17:12]),
    .write_data (column_data[383:320])
  );

  // Column 3
  vsu_sram_64x64 u_data3_lo (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[447:384]),
    .write_en   (column_write[3]),
    .write_addr (column_row[23:18]),
    .write_data (column_data[447:384])
  );

  vsu_sram_64x64 u_data3_hi (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_data[511:448]),
    .write_en   (column_write[3]),
    .write_addr (column_row[23:18]),
    .write_data (column_data[511:448])
  );

  // Byte enables and addresses
  vsu_sram_64x64 u_be (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_enables),
    .write_en   (line_write),
    .write_addr (line_row),
    .write_data (line_enables)
  );

  vsu_sram_64x64 u_addr (
    .clk        (clk),
    .read_en    (read_enable),
    .read_addr  (read_row),
    .read_data  (read_address_row),
    .write_en   (line_write),
    .write_addr (line_row),
    .write_data (line_address_row)
  );

endmodule
