// Buffer bank port switch

module fsr_buffer_bank (
  input  logic        clk,
  input  logic        dispatch_owner,

  input  logic        append_read_enable,
  input  logic [5:0]  append_read_address,
  input  logic        append_write_enable,
  input  logic [5:0]  append_write_address,
  input  logic        append_first,
  input  logic [63:0] append_table_data,
  input  logic [7:0]  append_node_address,
  input  logic [63:0] append_node_data,

  input  logic        dispatch_read_enable,
  input  logic [5:0]  dispatch_read_address,
  input  logic        dispatch_node_enable,
  input  logic [7:0]  dispatch_node_address,
  input  logic        dispatch_write_enable,
  input  logic [5:0]  dispatch_write_address,
  input  logic [63:0] dispatch_table_data,

  output logic [63:0] table_read_data,
  output logic [63:0] node_read_data
);

  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        node_enable;
  logic [7:0]  node_address;

  // Switch the table ports
  // Append writes tail and count, and head for a first fragment. Dispatch
  // writes head and count. The unused low bits are never written.
  assign read_enable = dispatch_owner ? dispatch_read_enable : append_read_enable;
  assign read_address = dispatch_owner ? dispatch_read_address : append_read_address;
  assign write_enable = dispatch_owner ? dispatch_write_enable : append_write_enable;
  assign write_address = dispatch_owner ? dispatch_write_address : append_write_address;
  assign write_data = dispatch_owner ? dispatch_table_data : append_table_data;
  assign write_mask = {{8{dispatch_owner | append_first}}, {8{~dispatch_owner}}, {9{1'b1}}, 39'd0};

  fsr_table_ram u_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (table_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Switch the node port
  assign node_enable = dispatch_owner ? dispatch_node_enable : append_write_enable;
  assign node_address = dispatch_owner ? dispatch_node_address : append_node_address;

  fsr_node_ram u_node (
    .clk        (clk),
    .enable     (node_enable),
    .write      (~dispatch_owner),
    .address    (node_address),
    .write_data (append_node_data),
    .read_data  (node_read_data)
  );

endmodule
