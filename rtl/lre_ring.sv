// Sent-record ring of eight banks

module lre_ring (
  input  logic             clk,
  input  logic [7:0]       enable,
  input  logic [7:0]       write,
  input  logic [7:0][7:0]  address,
  input  logic [63:0]      write_data,
  output logic [7:0][63:0] read_data
);

  for (genvar k = 0; k < 8; k++) begin : gen_bank
    lre_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (enable[k]),
      .write      (write[k]),
      .address    (address[k]),
      .write_data (write_data),
      .read_data  (read_data[k])
    );
  end

endmodule
