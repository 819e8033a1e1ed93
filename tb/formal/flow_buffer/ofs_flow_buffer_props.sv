// Formal properties of the flow buffer's bank choice, bound into ofs_flow_buffer.
module ofs_flow_buffer_props (
  input logic       clk,
  input logic       rst,
  input logic       flow_valid,
  input logic [2:0] flow_cam,
  input logic       res_valid,
  input logic [2:0] res_cam,
  input logic       mid_valid,
  input logic [2:0] mid_cam,
  input logic       wr_valid,
  input logic [2:0] wr_cam,
  input logic [5:0] wr_gone,
  input logic [5:0] joined,
  input logic [5:0] ahead,
  input logic [1:0] bank_open,
  input logic [1:0] bank_next,
  input logic [1:0] bank_newest,
  input logic [1:0] bank_read,
  input logic       wr_joined,
  input logic       wr_joined_ahead,
  input logic       write_now,
  input logic [1:0] write_bank,
  input logic       rec_post,
  input logic       publish,
  input logic       clearing,
  input logic       wr_post,
  input logic       any_joined,
  input logic       any_ahead,
  input logic [5:0] behind,
  input logic       open_empty,
  input logic       set_ready,
  input logic       latch_hold
);

  // RESET
  // The proof starts in reset, and rst is free after the first cycle (Host interface, Host unit
  // ports).
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (rst);
  end

  // INPUT CONTRACT
  // A result carries one of the six cameras (Host interface, Host unit ports, flow_cam). Every
  // other input is free, cam_leave, chain_reset, run, the geometry and the bus strobes included.
  always @(*) begin
    if (flow_valid) assume (flow_cam < 3'd6);
  end

  always_ff @(posedge clk) begin
    if (started && !rst) begin
      // NO_RW_CHECK PREMISE
      if (write_now) read_not_written: assert (bank_read != write_bank);

      // EARLY COPIES
      early_write_now: assert (write_now == (wr_valid && joined[wr_cam] && !wr_gone[wr_cam]));
      if (wr_valid) begin
        early_joined:       assert (wr_joined == joined[wr_cam]);
        early_joined_ahead: assert (wr_joined_ahead == (joined[wr_cam] && ahead[wr_cam]));
        early_write_bank:   assert (write_bank == (ahead[wr_cam] ? bank_next : bank_open));
      end
    end
  end

  // RECORDS RAM PREMISE
  // The records unit writes a record into the bank of its camera's set some time after the post,
  // and SET_TIME into the bank of a set some time after it is published. Each such write is kept
  // here as pending for its bank and may be made in any later cycle. The unit holds the latch
  // while one is pending (Host interface, Frame sets), which is assumed. No pending write may
  // then target the latched bank.
  logic [3:0] pending = 4'd0;
  (* anyseq *) logic [3:0] done;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
    end else begin
      pending <= (pending & ~done) | (rec_post ? 4'd1 << write_bank : 4'd0) |
                 (publish ? 4'd1 << bank_open : 4'd0);
    end
  end

  always @(*) begin
    if (started && !rst && pending != 4'd0) assume (latch_hold || set_ready);
  end

  always_ff @(posedge clk) begin
    if (started && !rst) begin
      records_not_latched: assert ((pending & (4'd1 << bank_read)) == 4'd0);
    end
  end

  // INDUCTION INVARIANTS
  always_ff @(posedge clk) begin
    if (started && !rst) begin
      open_not_next: assert (bank_open != bank_next);
      newest_apart:  assert (bank_newest != bank_open && bank_newest != bank_next);
      read_apart:    assert (bank_read != bank_open && bank_read != bank_next);
      if (res_valid) res_camera: assert (res_cam < 3'd6);
      if (mid_valid) mid_camera: assert (mid_cam < 3'd6);
      if (wr_valid)  wr_camera:  assert (wr_cam < 3'd6);
      if (wr_post)   post_valid: assert (wr_valid);
      if (clearing)  clear_quiet: assert (!wr_post && open_empty);
      behind_copy:     assert (behind == (joined & ~ahead));
      any_joined_copy: assert (any_joined == (joined != 6'd0 && !clearing));
      any_ahead_copy:  assert (any_ahead == ((joined & ahead & ~wr_gone) != 6'd0));
    end
  end

endmodule

bind ofs_flow_buffer ofs_flow_buffer_props props (.*);
