// Derivative copy writes and slots

module m2l_derivative_copies (
  input  logic        clk,
  input  logic        rst_n,

  // Slots
  input  logic        start,
  input  logic        slot_free,
  output logic        slot_available,
  output logic        der_ready,

  // Results
  input  logic        result_valid,
  input  logic [6:0]  result_element,
  input  logic [1:0]  result_slot,
  input  logic [23:0] result_value,

  // Write port shared by every copy
  output logic        copy_write,
  output logic [6:0]  copy_address,
  output logic [63:0] copy_data,
  output logic [63:0] copy_mask
);

  localparam logic [6:0] LAST_ELEMENT = 7'd83;

  logic [1:0] held;
  logic [1:0] next_done;
  logic       done;
  logic [6:0] slot_base;

  // Count slots that an offset has started and no window has freed yet
  assign slot_available = held != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held + 2'(start) - 2'(slot_free);
    end
  end

  // Pulse der_ready once an offset's last element is written
  assign done = result_valid && result_element == LAST_ELEMENT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      der_ready <= 1'b0;
      next_done <= 2'd0;
    end else begin
      der_ready <= done;
      if (done) begin
        next_done <= (next_done == 2'd2) ? 2'd0 : next_done + 2'd1;
      end
    end
  end

  // Elements 2w and 2w+1 of slot s share word 42 s + w
  always_comb begin
    case (result_slot)
      2'd1: slot_base = 7'd42;
      2'd2: slot_base = 7'd84;
      default: slot_base = 7'd0;
    endcase
  end

  assign copy_write = result_valid;
  assign copy_address = slot_base + 7'(result_element[6:1]);
  assign copy_data = {16'd0, result_value, result_value};
  assign copy_mask = result_element[0] ? {16'd0, 24'hffffff, 24'd0} : {40'd0, 24'hffffff};

  // Check the slot protocol and that offsets complete in order
  `ifndef SYNTHESIS
  // Check only after the first reset, because the flops power up in any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(slot_free && held == 2'd0))
        else $error("slot_free with no slot held");
      assert (!(start && held == 2'd3))
        else $error("offset started with every slot held");
      if (done) begin
        assert (result_slot == next_done)
          else $error("offset in slot %0d completed before slot %0d", result_slot, next_done);
      end
    end
  end
  `endif

endmodule
