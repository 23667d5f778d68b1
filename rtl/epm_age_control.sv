// Age table ports: the clear, then hits, the update engine and the sweep in that order
module epm_age_control
  import epm_pkg::*;
(
  input  logic               clear_active,
  input  logic [INDEX_W-1:0] clear_index,

  input  logic               hit_valid,
  input  logic               hit_bank,
  input  logic [INDEX_W-1:0] hit_index,
  input  logic [1:0]         hit_slot,

  input  logic               engine_read,
  input  logic [5:0]         engine_read_address,
  input  logic               engine_write_request,
  input  logic [5:0]         engine_write_address,
  input  logic [4:0]         engine_write_position,
  input  logic [AGE_W-1:0]   engine_write_value,
  output logic               engine_write_grant,

  input  logic               sweep_read_request,
  input  logic [5:0]         sweep_read_address,
  output logic               sweep_read_grant,
  input  logic               sweep_write_request,
  input  logic [5:0]         sweep_write_address,
  input  logic [63:0]        sweep_write_data,
  input  logic [63:0]        sweep_write_mask,
  output logic               sweep_write_grant,

  output logic               other_write,

  output logic               read_enable,
  output logic [5:0]         read_address,
  output logic               write_enable,
  output logic [5:0]         write_address,
  output logic [63:0]        write_data,
  output logic [63:0]        write_mask
);

  // reads
  assign sweep_read_grant = sweep_read_request & ~engine_read & ~clear_active;
  assign read_enable = engine_read | sweep_read_grant;
  assign read_address = engine_read ? engine_read_address : sweep_read_address;

  // writes
  logic [4:0] hit_position;

  assign hit_position = {hit_index[2:0], hit_slot};
  assign engine_write_grant = engine_write_request & ~hit_valid & ~clear_active;
  assign sweep_write_grant = sweep_write_request & ~engine_write_request & ~hit_valid & ~clear_active;
  assign write_enable = (clear_active & ~clear_index[7] & ~clear_index[6]) | hit_valid | engine_write_request | sweep_write_request;
  assign other_write = hit_valid | engine_write_grant;

  always_comb begin
    if (clear_active) begin
      write_address = clear_index[5:0];
      write_data = '0;
      write_mask = '1;
    end else if (hit_valid) begin
      write_address = {hit_bank, hit_index[7:3]};
      write_data = {32{AGE_FRESH}};
      write_mask = 64'(2'b11) << {hit_position, 1'b0};
    end else if (engine_write_request) begin
      write_address = engine_write_address;
      write_data = {32{engine_write_value}};
      write_mask = 64'(2'b11) << {engine_write_position, 1'b0};
    end else begin
      write_address = sweep_write_address;
      write_data = sweep_write_data;
      write_mask = sweep_write_mask;
    end
  end

endmodule
