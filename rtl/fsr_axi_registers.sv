// Configuration and counter registers

module fsr_axi_registers (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  write_enable,
  input  logic [9:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  output logic                  write_error,
  input  logic [9:0]            read_address,
  output logic [31:0]           read_data,
  output logic                  read_error,

  input  logic [3:0]            fifo_not_empty,
  input  logic [3:0]            fifo_full,
  input  logic [3:0]            fifo_full_seen,
  input  logic [3:0][5:0][31:0] counters,

  output logic [2:0]            wave_beats,
  output logic [3:0]            counter_clear
);

  // Word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] CLEAR_ADDRESS = 10'h003;
  localparam logic [4:0] COUNTER_BLOCK = 5'h02;

  localparam logic [31:0] IDENTIFICATION = 32'h4653_5202;
  localparam logic [2:0] WAVE_BEATS_DEFAULT = 3'd7;

  logic write_control;
  logic write_clear;
  logic read_counter;
  logic [1:0] read_slice;
  logic [2:0] read_index;

  // Flag unmapped addresses
  // Offsets 0x000 to 0x00F and the counter block 0x100 to 0x17F are mapped.
  assign write_error = (write_address[9:2] != 8'h00) && (write_address[9:5] != COUNTER_BLOCK);
  assign read_error = (read_address[9:2] != 8'h00) && (read_address[9:5] != COUNTER_BLOCK);

  // Decode the writes
  assign write_control = write_enable & write_strobe[0] & (write_address == CONTROL_ADDRESS);
  assign write_clear = write_enable & write_strobe[0] & (write_address == CLEAR_ADDRESS);

  // Write CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wave_beats <= WAVE_BEATS_DEFAULT;
    end else if (write_control) begin
      wave_beats <= write_data[2:0];
    end
  end

  // Pulse the counter clear for one axi_clk cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_clear <= 4'b0000;
    end else begin
      counter_clear <= write_clear ? write_data[3:0] : 4'b0000;
    end
  end

  // Select the read data
  assign read_counter = (read_address[9:5] == COUNTER_BLOCK) && (read_address[2:0] < 3'd6);
  assign read_slice = read_address[4:3];
  assign read_index = read_address[2:0];

  always_comb begin
    read_data = '0;
    if (read_counter) begin
      read_data = counters[read_slice][read_index];
    end else begin
      case (read_address)
        ID_ADDRESS: read_data = IDENTIFICATION;
        CONTROL_ADDRESS: read_data = {29'b0, wave_beats};
        STATUS_ADDRESS: read_data = {20'b0, fifo_full_seen, fifo_full, fifo_not_empty};
        default: read_data = '0;
      endcase
    end
  end

endmodule
