// Derivative recurrence

module m2l_recurrence (
  input  logic        clk,
  input  logic        rst_n,

  // Seed
  input  logic        param_write,
  input  logic        param_context,
  input  logic [2:0]  param_select,
  input  logic [47:0] param_data,
  output logic [1:0]  context_free,

  // Copy slots
  input  logic        slot_available,
  output logic        start,

  // Workspaces
  output logic        even_read,
  output logic [6:0]  even_read_address,
  input  logic [63:0] even_read_data,
  output logic        even_write,
  output logic        odd_read,
  output logic [6:0]  odd_read_address,
  input  logic [63:0] odd_read_data,
  output logic        odd_write,
  output logic [6:0]  work_address,
  output logic [63:0] work_data,
  output logic [63:0] work_mask,

  // Results
  output logic        result_valid,
  output logic [6:0]  result_element,
  output logic [1:0]  result_slot,
  output logic [23:0] result_value
);

  logic               issue_valid;
  logic               issue_context;
  logic [2:0]         issue_order;
  logic [2:0]         issue_a;
  logic [2:0]         issue_b;
  logic [2:0]         issue_c;
  logic [6:0]         issue_element;
  logic [4:0]         issue_position;
  logic [1:0]         issue_slot;
  logic [9:0]         issue_streams;
  logic [3:0]         issue_stamp;

  logic               coord_context;
  logic [15:0]        coord_x;
  logic [15:0]        coord_y;
  logic [15:0]        coord_z;

  logic               term_valid;
  logic               term_context;
  logic [2:0]         term_order;
  logic [6:0]         term_element;
  logic [4:0]         term_position;
  logic [1:0]         term_slot;
  logic [3:0]         term_stamp;
  logic signed [23:0] term_x1;
  logic signed [23:0] term_x2;
  logic signed [23:0] term_x3;
  logic signed [23:0] term_y1;
  logic signed [23:0] term_y2;
  logic signed [23:0] term_y3;
  logic signed [22:0] factor_x;
  logic signed [22:0] factor_y;
  logic signed [22:0] factor_z;
  logic signed [7:0]  half_weight_a;
  logic signed [7:0]  half_weight_b;
  logic signed [7:0]  half_weight_c;

  logic               scale_read;
  logic               scale_context;
  logic [2:0]         scale_order;
  logic [23:0]        scale;
  logic               d0_context;
  logic [23:0]        d0;

  m2l_recurrence_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .param_write    (param_write),
    .param_context  (param_context),
    .param_select   (param_select),
    .context_free   (context_free),
    .slot_available (slot_available),
    .start          (start),
    .even_read      (even_read),
    .even_address   (even_read_address),
    .odd_read       (odd_read),
    .odd_address    (odd_read_address),
    .issue_valid    (issue_valid),
    .issue_context  (issue_context),
    .issue_order    (issue_order),
    .issue_a        (issue_a),
    .issue_b        (issue_b),
    .issue_c        (issue_c),
    .issue_element  (issue_element),
    .issue_position (issue_position),
    .issue_slot     (issue_slot),
    .issue_streams  (issue_streams),
    .issue_stamp    (issue_stamp)
  );

  m2l_recurrence_params u_params (
    .clk           (clk),
    .rst_n         (rst_n),
    .param_write   (param_write),
    .param_context (param_context),
    .param_select  (param_select),
    .param_data    (param_data),
    .coord_context (coord_context),
    .coord_x       (coord_x),
    .coord_y       (coord_y),
    .coord_z       (coord_z),
    .scale_read    (scale_read),
    .scale_context (scale_context),
    .scale_order   (scale_order),
    .scale         (scale),
    .d0_context    (d0_context),
    .d0            (d0)
  );

  m2l_recurrence_operands u_operands (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_context  (issue_context),
    .issue_order    (issue_order),
    .issue_a        (issue_a),
    .issue_b        (issue_b),
    .issue_c        (issue_c),
    .issue_element  (issue_element),
    .issue_position (issue_position),
    .issue_slot     (issue_slot),
    .issue_streams  (issue_streams),
    .issue_stamp    (issue_stamp),
    .even_data      (even_read_data),
    .odd_data       (odd_read_data),
    .coord_context  (coord_context),
    .coord_x        (coord_x),
    .coord_y        (coord_y),
    .coord_z        (coord_z),
    .term_valid     (term_valid),
    .term_context   (term_context),
    .term_order     (term_order),
    .term_element   (term_element),
    .term_position  (term_position),
    .term_slot      (term_slot),
    .term_stamp     (term_stamp),
    .term_x1        (term_x1),
    .term_x2        (term_x2),
    .term_x3        (term_x3),
    .term_y1        (term_y1),
    .term_y2        (term_y2),
    .term_y3        (term_y3),
    .factor_x       (factor_x),
    .factor_y       (factor_y),
    .factor_z       (factor_z),
    .half_weight_a  (half_weight_a),
    .half_weight_b  (half_weight_b),
    .half_weight_c  (half_weight_c)
  );

  m2l_recurrence_datapath u_datapath (
    .clk            (clk),
    .rst_n          (rst_n),
    .term_valid     (term_valid),
    .term_context   (term_context),
    .term_order     (term_order),
    .term_element   (term_element),
    .term_position  (term_position),
    .term_slot      (term_slot),
    .term_stamp     (term_stamp),
    .term_x1        (term_x1),
    .term_x2        (term_x2),
    .term_x3        (term_x3),
    .term_y1        (term_y1),
    .term_y2        (term_y2),
    .term_y3        (term_y3),
    .factor_x       (factor_x),
    .factor_y       (factor_y),
    .factor_z       (factor_z),
    .half_weight_a  (half_weight_a),
    .half_weight_b  (half_weight_b),
    .half_weight_c  (half_weight_c),
    .scale_read     (scale_read),
    .scale_context  (scale_context),
    .scale_order    (scale_order),
    .scale          (scale),
    .d0_context     (d0_context),
    .d0             (d0),
    .result_valid   (result_valid),
    .result_element (result_element),
    .result_slot    (result_slot),
    .result_value   (result_value),
    .even_write     (even_write),
    .odd_write      (odd_write),
    .work_address   (work_address),
    .work_data      (work_data),
    .work_mask      (work_mask)
  );

endmodule
