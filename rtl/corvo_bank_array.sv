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
  logic [BANKS-1:0]          access_read;
  logic [BANKS-1:0][7:0]     access_address;
  logic [BANKS-1:0][127:0]   read_data;

  // share the address register between reads and write-backs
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
      port_address[bank] <= write_request[bank] ? write_address[bank] : read_address[bank];
    end
  end

  // The write data comes from the lanes' write-back register, which is
  // loaded in the same cycle as the address register.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    corvo_sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (port_read[bank]),
      .write_enable (port_write[bank]),
      .address      (port_address[bank]),
      .write_data   (write_data[bank]),
      .read_data    (read_data[bank])
    );
  end

  // Read data is only defined in the cycle after a read. The output register
  // loads every cycle, and the fresh flags tell which words were read.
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
    bank_data_address <= access_address;
  end

  // Clock each bank's output register only when its word moves
  // The read data moves only after an access, so this register's clock runs about as often as the bank is used.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_output
    logic output_clock;

    corvo_change_gate #(
      .WIDTH (128)
    ) u_change_gate (
      .clk        (clk),
      .scan_en    (scan_en),
      .next_value (read_data[bank]),
      .value      (bank_data[bank]),
      .gated_clk  (output_clock)
    );

    always_ff @(posedge output_clock) begin
      bank_data[bank] <= read_data[bank];
    end
  end

  // check one access per bank and cycle
  always @(posedge clk) begin
    if (!reset) begin
      assert ((read_request & write_request) == '0);
    end
  end

endmodule
