// Covariance banks
module corvo_bank_array
  import corvo_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [BANKS-1:0]          read_request,
  input  logic [BANKS-1:0][7:0]     read_address,
  input  logic [BANKS-1:0]          write_request,
  input  logic [BANKS-1:0][7:0]     write_address,
  input  logic [BANKS-1:0][127:0]   write_data,

  output logic [BANKS-1:0][127:0]   bank_data,
  output logic [BANKS-1:0][7:0]     bank_data_address,
  output logic [BANKS-1:0]          bank_data_fresh
);

  logic [BANKS-1:0]          port_read;
  logic [BANKS-1:0]          port_write;
  logic [BANKS-1:0][7:0]     port_address;
  logic [BANKS-1:0][127:0]   port_data;
  logic [BANKS-1:0]          access_read;
  logic [BANKS-1:0][7:0]     access_address;
  logic [BANKS-1:0][127:0]   read_data;

  // share port registers between reads and write-backs
  always_ff @(posedge clk) begin
    if (reset) begin
      port_read <= '0;
      port_write <= '0;
    end else begin
      port_read <= read_request;
      port_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_request[bank]) begin
        port_address[bank] <= write_address[bank];
        port_data[bank] <= write_data[bank];
      end else if (read_request[bank]) begin
        port_address[bank] <= read_address[bank];
      end
    end
  end

  // instantiate banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    corvo_sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (port_read[bank]),
      .write_enable (port_write[bank]),
      .address      (port_address[bank]),
      .write_data   (port_data[bank]),
      .read_data    (read_data[bank])
    );
  end

  // Read data is only defined in the cycle after a read, so the output
  // register holds its word until the next read of the bank.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= '0;
      bank_data_fresh <= '0;
    end else begin
      access_read <= port_read;
      bank_data_fresh <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= port_address;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (access_read[bank]) begin
        bank_data[bank] <= read_data[bank];
        bank_data_address[bank] <= access_address[bank];
      end
    end
  end

  // check one access per bank and cycle
  always @(posedge clk) begin
    if (!reset) begin
      assert ((read_request & write_request) == '0);
    end
  end

endmodule
