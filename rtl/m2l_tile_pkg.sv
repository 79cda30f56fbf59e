// Tile lane mapping

package m2l_tile_pkg;

  import m2l_pkg::*;

  // Products per window and per local
  localparam int PRODUCTS = NUM_LOCALS * NUM_MOMENTS;

  // Accumulator slots of one lane
  localparam int LANE_SLOTS = 8;
  localparam int SLOT_W = 3;

  // First product index of a lane
  function automatic int lane_first_product(input int lane);
    return lane * WINDOW;
  endfunction

  // Products a lane forms in one window
  function automatic int lane_products(input int lane);
    int count;
    count = PRODUCTS - lane * WINDOW;
    if (count > WINDOW) begin
      count = WINDOW;
    end
    if (count < 0) begin
      count = 0;
    end
    return count;
  endfunction

  // First local and moment of a lane
  function automatic int lane_first_local(input int lane);
    return lane * WINDOW / NUM_MOMENTS;
  endfunction

  function automatic int lane_start_moment(input int lane);
    return lane * WINDOW % NUM_MOMENTS;
  endfunction

  // Last local of a lane
  function automatic int lane_last_local(input int lane);
    return (lane * WINDOW + lane_products(lane) - 1) / NUM_MOMENTS;
  endfunction

  // Slot holds products in this lane
  function automatic bit slot_used(input int lane, input int slot);
    return lane_products(lane) > 0 && lane_first_local(lane) + slot <= lane_last_local(lane);
  endfunction

  // Lane starts inside a local, so its slot 0 is a partial register
  function automatic bit lane_has_partial(input int lane);
    return lane < LANES && lane_products(lane) > 0 && lane_start_moment(lane) != 0;
  endfunction

  // Slot of a lane's last local
  function automatic int lane_last_slot(input int lane);
    return lane_last_local(lane) - lane_first_local(lane);
  endfunction

  // Slots that some lane uses
  function automatic int used_slots();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_products(lane) > 0 && lane_last_slot(lane) + 1 > count) begin
        count = lane_last_slot(lane) + 1;
      end
    end
    return count;
  endfunction

  // Lanes of the first and last product of a local
  function automatic int local_first_lane(input int local_index);
    return local_index * NUM_MOMENTS / WINDOW;
  endfunction

  function automatic int local_last_lane(input int local_index);
    return (local_index * NUM_MOMENTS + NUM_MOMENTS - 1) / WINDOW;
  endfunction

  // Slot of a local within a lane
  function automatic int local_slot(input int local_index, input int lane);
    return local_index - lane_first_local(lane);
  endfunction

  // A split local belongs to its lower lane, which reaches it at the end of the window, while
  // the upper lane reaches its share in the first cycles.
  function automatic int local_owner_lane(input int local_index);
    return local_first_lane(local_index);
  endfunction

  // Local at a position of the drain order (group, then lane)
  function automatic int drain_local(input int position);
    int count;
    int rank;
    count = 0;
    for (int group = 0; group < NUM_LOCALS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rank = 0;
        for (int local_index = 0; local_index < NUM_LOCALS; local_index++) begin
          if (local_owner_lane(local_index) == lane) begin
            if (rank == group) begin
              if (count == position) begin
                return local_index;
              end
              count = count + 1;
            end
            rank = rank + 1;
          end
        end
      end
    end
    return 0;
  endfunction

endpackage
