// AXI4-Lite slave

module fsr_axi_slave (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic address_held;
  logic data_held;
  logic read_held;
  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic rvalid_next;

  assign address_taken = s_axi_awvalid & awready_q;
  assign data_taken = s_axi_wvalid & wready_q;
  assign read_taken = s_axi_arvalid & arready_q;

  // Write once both halves are held
  assign write_enable = address_held & data_held;

  // Hold the write address
  always_ff @(posedge clk) begin
    if (address_taken) begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  // Hold the write data
  always_ff @(posedge clk) begin
    if (data_taken) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Track the write channels
  assign address_held_next = address_taken | (address_held & ~write_enable);
  assign data_held_next = data_taken | (data_held & ~write_enable);
  assign bvalid_next = write_enable | (bvalid_q & ~s_axi_bready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= ~address_held_next & ~bvalid_next;
      wready_q <= ~data_held_next & ~bvalid_next;
    end
  end

  // Register the write response
  always_ff @(posedge clk) begin
    if (write_enable) begin
      s_axi_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // Hold the read address for one cycle
  // The register is read at the edge after the address is taken, so a write
  // that takes effect at the same edge as the address is not seen.
  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // Track the read channels
  assign rvalid_next = read_held | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_held <= 1'b0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      read_held <= read_taken;
      rvalid_q <= rvalid_next;
      arready_q <= ~read_taken & ~rvalid_next;
    end
  end

  // Register the read response
  always_ff @(posedge clk) begin
    if (read_held) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  // Hold handshakes low in reset
  assign s_axi_awready = awready_q & reset_n;
  assign s_axi_wready = wready_q & reset_n;
  assign s_axi_arready = arready_q & reset_n;
  assign s_axi_bvalid = bvalid_q & reset_n;
  assign s_axi_rvalid = rvalid_q & reset_n;

endmodule
