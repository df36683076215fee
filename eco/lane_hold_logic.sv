// Lane hold patch logic

// The ECO stage wires each port to a net of release 1.0's top. Inputs named
// *_n take a register's QN pin, so they carry the inverted state. The *_old
// inputs take the nets on the D pins of the registers whose next state
// changes, and each *_new output replaces that net on its pin.
module lane_hold_logic (
  input  logic        reset_n_n,
  input  logic        select_register_n,
  input  logic [5:2]  held_address_n,
  input  logic        held_write_n,
  input  logic [15:0] held_data_n,
  input  logic [1:0]  engine_state_n,
  input  logic        access_pending_n,
  input  logic        fabric_running_n,
  input  logic [2:0]  memory_countdown_n,
  input  logic [1:0]  compare_group_n,
  input  logic [15:0] lms_hold_n,

  input  logic        access_error_old,
  input  logic        access_done_old,
  input  logic        access_pending_old,
  input  logic [15:0] read_data_old,
  input  logic [3:0]  raise_old,
  input  logic [3:0]  lower_old,

  output logic        access_error_new,
  output logic        access_done_new,
  output logic        access_pending_new,
  output logic [15:0] read_data_new,
  output logic [3:0]  raise_new,
  output logic [3:0]  lower_new,
  output logic [15:0] lms_hold_next,
  output logic        hold_gate_enable
);

  logic        reset_n;
  logic [5:2]  held_address;
  logic [1:0]  compare_group;
  logic [15:0] lms_hold;
  logic        is_lms_hold;
  logic        is_id;
  logic        perform;
  logic        updating;
  logic        memory_data_ready;
  logic        hold_access;
  logic        hold_wait;
  logic        hold_write;
  logic [15:0] added_read_value;

  assign reset_n = !reset_n_n;
  assign held_address = ~held_address_n;
  assign compare_group = ~compare_group_n;
  assign lms_hold = ~lms_hold_n;

  // Decode the held access
  assign is_lms_hold = !select_register_n && held_address == 4'd12;
  assign is_id = !select_register_n && held_address == 4'd0;
  assign perform = !access_pending_n && !fabric_running_n;
  assign updating = engine_state_n == 2'b00;
  assign memory_data_ready = memory_countdown_n == 3'b110;

  // Decide an LMS_HOLD access
  assign hold_access = perform && is_lms_hold;
  assign hold_wait = hold_access && !held_write_n && updating;
  assign hold_write = hold_access && !held_write_n && !updating;

  assign access_error_new = access_error_old && !hold_access;
  assign access_done_new = access_done_old && !hold_wait;
  assign access_pending_new = access_pending_old || (reset_n && hold_wait);

  // Add the LMS_HOLD and revision read terms
  assign added_read_value = (is_lms_hold ? lms_hold : 16'd0) | (is_id ? 16'h0010 : 16'd0);
  assign read_data_new = read_data_old | ({16{reset_n && !memory_data_ready}} & added_read_value);

  // Load the mask
  assign lms_hold_next = {16{reset_n}} & ~held_data_n;
  assign hold_gate_enable = hold_write || !reset_n;

  // Mask the raise and lower decisions
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : column
      logic held;

      assign held = lms_hold[4 * compare_group + i];
      assign raise_new[i] = raise_old[i] && !held;
      assign lower_new[i] = lower_old[i] && !held;
    end
  endgenerate

endmodule
