// PLL, per-domain reset synchronizers and soft-reset stretching.
module ofs_clocks #(
  parameter int FWD_PHASE_DEG = 180
) (
  input  logic clk_xtal,
  input  logic soft_reset_proc,   // clk_proc pulse
  input  logic soft_reset_mem,    // clk_proc pulse

  output logic clk_proc,
  output logic clk_mem,
  output logic clk_mem_fwd,
  output logic clk_cam,
  output logic rst_proc,
  output logic rst_mem,
  output logic rst_mem_cold,      // clk_mem reset of the whole device only
  output logic rst_cam
);

  logic lock;

  ofs_pll #(.FWD_PHASE_DEG(FWD_PHASE_DEG)) u_pll (
    .clk_xtal   (clk_xtal),
    .rst        (1'b0),
    .clk_proc   (clk_proc),
    .clk_mem    (clk_mem),
    .clk_mem_fwd(clk_mem_fwd),
    .clk_cam    (clk_cam),
    .lock       (lock)
  );

  // LOCK SYNCHRONIZER
  // Lock is asynchronous to every output clock, so it is first brought into clk_proc
  // and every domain reset is asserted asynchronously from it.
  logic lock_proc;
  logic device_reset;

  ofs_sync u_lock_sync (.clk(clk_proc), .d(lock), .q(lock_proc));
  assign device_reset = ~lock | ~lock_proc;

  // SOFT RESET STRETCH
  // The counters are cleared by lock loss only, so a soft reset of clk_proc, which also
  // clears the register that requested it, still runs to its end.
  logic [4:0] proc_count;
  logic [4:0] mem_count;
  logic       proc_hold, mem_hold;

  always_ff @(posedge clk_proc or posedge device_reset) begin
    if (device_reset) begin
      proc_count <= '0;
      mem_count  <= '0;
      proc_hold  <= 1'b0;
      mem_hold   <= 1'b0;
    end else begin
      if (soft_reset_proc)      proc_count <= 5'd31;
      else if (proc_count != 0) proc_count <= proc_count - 1'b1;

      if (soft_reset_mem)       mem_count <= 5'd31;
      else if (mem_count != 0)  mem_count <= mem_count - 1'b1;

      proc_hold <= soft_reset_proc | (proc_count != 0);
      mem_hold  <= soft_reset_mem  | (mem_count != 0);
    end
  end

  // DOMAIN RESETS
  ofs_reset_sync u_rst_proc (.clk(clk_proc), .rst_in(device_reset | proc_hold), .rst_out(rst_proc));
  ofs_reset_sync u_rst_mem  (.clk(clk_mem),  .rst_in(device_reset | mem_hold),  .rst_out(rst_mem));
  ofs_reset_sync u_rst_mem_cold (.clk(clk_mem), .rst_in(device_reset), .rst_out(rst_mem_cold));
  ofs_reset_sync u_rst_cam  (.clk(clk_cam),  .rst_in(device_reset),             .rst_out(rst_cam));

endmodule
