`timescale 1ns / 1ps

module tb_sdram #(
  parameter string NAME = "sdram",
  parameter int INIT_WAIT = 25000,       // clocks of CKE high and NOP before PRECHARGE ALL
  parameter int CL = 3,
  parameter int BL = 8,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RAS_MAX = 12500,       // 100 us at 8 ns
  parameter int T_RC = 8,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_RFC = 8,
  parameter int T_MRD = 2,
  parameter real T_REFI_NS = 15625.0,    // 64 ms / 4096
  parameter int REFRESH_POSTPONE = 8,    // assumed datasheet allowance of postponed refreshes
  parameter real T_AC_NS = 5.4,          // assumed -7 part
  parameter real T_OH_NS = 2.5,          // assumed -7 part
  parameter real T_IS_NS = 1.5,          // assumed input setup
  parameter real T_IH_NS = 0.8,          // assumed input hold
  parameter real CLOCK_DELAY_NS = 0.0,   // FPGA clock pin to SDRAM CLK: output pad and flight
  parameter real INPUT_DELAY_NS = 0.0,   // FPGA pins to SDRAM inputs: output pad and flight
  parameter real OUTPUT_DELAY_NS = 0.0,  // SDRAM DQ to the FPGA input register: flight and input buffer
  parameter int MAX_PRINT = 50
) (
  input  wire        clk_pin,
  input  wire        cke_pin,
  input  wire        cs_n_pin,
  input  wire        ras_n_pin,
  input  wire        cas_n_pin,
  input  wire        we_n_pin,
  input  wire [1:0]  ba_pin,
  input  wire [11:0] a_pin,
  input  wire [3:0]  dqm_pin,
  inout  wire [31:0] dq
);

  // PINS AT THE DEVICE
  // The design's pads have no delay in simulation, so the board and pad delays are applied here.
  logic        clk = 0, cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0]  ba = '0;
  logic [11:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_in = '0;

  always @(clk_pin) clk <= #(CLOCK_DELAY_NS) clk_pin;
  always @(cke_pin) cke <= #(INPUT_DELAY_NS) cke_pin;
  always @(cs_n_pin) cs_n <= #(INPUT_DELAY_NS) cs_n_pin;
  always @(ras_n_pin) ras_n <= #(INPUT_DELAY_NS) ras_n_pin;
  always @(cas_n_pin) cas_n <= #(INPUT_DELAY_NS) cas_n_pin;
  always @(we_n_pin) we_n <= #(INPUT_DELAY_NS) we_n_pin;
  always @(ba_pin) ba <= #(INPUT_DELAY_NS) ba_pin;
  always @(a_pin) a <= #(INPUT_DELAY_NS) a_pin;
  always @(dqm_pin) dqm <= #(INPUT_DELAY_NS) dqm_pin;

  // A pin that never changes still has to reach the model once
  initial #(INPUT_DELAY_NS) {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} =
    {cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, a_pin, dqm_pin};
  always @(dq) dq_in <= #(INPUT_DELAY_NS) dq;

  localparam logic [11:0] MODE_VALUE = 12'h033;  // burst write, CL 3, sequential, BL 8

  // COMMANDS
  localparam logic [2:0] CMD_MRS = 3'b000;
  localparam logic [2:0] CMD_REF = 3'b001;
  localparam logic [2:0] CMD_PRE = 3'b010;
  localparam logic [2:0] CMD_ACT = 3'b011;
  localparam logic [2:0] CMD_WR  = 3'b100;
  localparam logic [2:0] CMD_RD  = 3'b101;
  localparam logic [2:0] CMD_BST = 3'b110;
  localparam logic [2:0] CMD_NOP = 3'b111;

  // ERROR ACCOUNTING
  localparam int RULES = 24;
  int errors = 0;
  string rule_name[RULES];
  int rule_count[RULES];
  int rules_used = 0;

  function automatic void violation(string rule, string text);
    int index;
    errors++;
    index = rules_used;
    for (int i = 0; i < rules_used; i++)
      if (rule_name[i] == rule) index = i;
    if (index == rules_used && rules_used < RULES) begin
      rule_name[index] = rule;
      rule_count[index] = 0;
      rules_used++;
    end
    if (index < RULES) rule_count[index]++;
    if (errors <= MAX_PRINT)
      $display("%t ERROR %s %s: %s", $realtime, NAME, rule, text);
  endfunction

  function automatic int count_of(string rule);
    for (int i = 0; i < rules_used; i++)
      if (rule_name[i] == rule) return rule_count[i];
    return 0;
  endfunction

  // STATE
  longint cycle = 0;
  int init_wait_count = 0;
  int init_step = 0;                     // 0 wait, 1 precharge all, 2 refreshes, 3 mode, 4 ready
  int init_refreshes = 0;
  bit mode_loaded = 0;

  bit     bank_active [4];
  bit     bank_ap     [4];               // auto precharge scheduled
  int     bank_row    [4];
  longint bank_act_at [4];
  longint bank_ap_at  [4];               // cycle at which auto precharge starts
  longint bank_idle_at[4];               // earliest ACT after precharge
  longint bank_wdata_at[4];              // clock_edge of last data written
  bit     bank_ras_max_flagged[4];

  longint last_act = -1000;
  longint last_ref = -1000;
  longint last_mrs = -1000;

  // burst in progress
  bit     wr_burst = 0;
  int     wr_bank, wr_col, wr_index;
  bit     wr_ap;
  bit     rd_burst = 0;
  int     rd_bank;
  longint rd_end;                        // last output edge
  bit     rd_ap;

  // read output pipeline by edge
  bit        out_valid[16];
  bit [31:0] out_data [16];
  bit [3:0]  dqm_history[4];             // dqm at edges n, n-1, n-2, n-3

  // refresh accounting
  real    refresh_origin = -1.0;
  int     refresh_done = 0;
  int     refresh_debt_max = 0;
  real    refresh_gap_max = 0.0;
  real    last_refresh_time = -1.0;
  bit     refresh_flagged = 0;
  bit     refresh_gap_flagged = 0;

  // load figures
  longint data_cycles = 0;
  longint command_cycles = 0;
  longint ready_cycle = -1;

  logic [31:0] memory [0:(1 << 22) - 1];

  function automatic bit [21:0] key(int bank, int row, int column);
    return {bank[1:0], row[11:0], column[7:0]};
  endfunction

  function automatic bit [31:0] fetch(int bank, int row, int column);
    return memory[key(bank, row, column)];
  endfunction

  function automatic int burst_column(int start, int index);
    return (start & ~(BL - 1)) | ((start + index) & (BL - 1));
  endfunction

  function automatic int slot(longint clock_edge);
    return int'(clock_edge % 16);
  endfunction

  // PIN TIMING
  real last_pin_change = -100.0;
  real last_dq_change = -100.0;
  real last_clock_rise = -100.0;
  real last_wdata_edge_time = -100.0;
  bit  setup_checks_on = 0;

  logic [22:0] pins_before = '0;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    last_pin_change = $realtime;
    if (setup_checks_on && $realtime - last_clock_rise < T_IH_NS && $realtime >= last_clock_rise)
      violation("tIH", $sformatf("command or address changed %.2f ns after CLK (cke cs ras cas we ba a dqm %b to %b)",
                                 $realtime - last_clock_rise, pins_before, {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm}));
    pins_before = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  end

  logic [31:0] dq_out = '0;
  logic [3:0]  dq_oe = '0;
  assign dq[7:0]   = dq_oe[0] ? dq_out[7:0]   : 8'bz;
  assign dq[15:8]  = dq_oe[1] ? dq_out[15:8]  : 8'bz;
  assign dq[23:16] = dq_oe[2] ? dq_out[23:16] : 8'bz;
  assign dq[31:24] = dq_oe[3] ? dq_out[31:24] : 8'bz;

  always @(dq_in) begin
    if (dq_oe == 4'b0) begin
      last_dq_change = $realtime;
      if ($realtime - last_wdata_edge_time < T_IH_NS && $realtime >= last_wdata_edge_time)
        violation("tIH", $sformatf("write data changed %.2f ns after CLK", $realtime - last_wdata_edge_time));
    end
  end

  // BANK STATE
  function automatic void close_bank(int bank, longint start);
    bank_active[bank] = 0;
    bank_ap[bank] = 0;
    bank_idle_at[bank] = start + T_RP;
  endfunction

  function automatic void check_common(string what);
    if (cycle - last_ref < T_RFC)
      violation("tRFC", $sformatf("%s %0d clocks after AUTO REFRESH", what, cycle - last_ref));
    if (cycle - last_mrs < T_MRD)
      violation("tMRD", $sformatf("%s %0d clocks after LOAD MODE", what, cycle - last_mrs));
  endfunction

  function automatic void check_all_idle(string what);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b])
        violation("bank_state", $sformatf("%s while bank %0d is active", what, b));
      else if (cycle < bank_idle_at[b])
        violation("tRP", $sformatf("%s %0d clocks after precharge of bank %0d", what,
                                   cycle - (bank_idle_at[b] - T_RP), b));
    end
  endfunction

  // Ends the write burst before clock_edge `cycle`; a burst with auto precharge starts it tWR after its last data.
  function automatic void end_write_burst();
    if (!wr_burst) return;
    wr_burst = 0;
    if (wr_ap && bank_active[wr_bank]) begin
      bank_ap_at[wr_bank] = cycle - 1 + T_WR;
      check_ras(wr_bank, bank_ap_at[wr_bank]);
    end
  endfunction

  function automatic void cancel_reads(longint from_edge);
    for (longint e = from_edge; e < from_edge + 12; e++) out_valid[slot(e)] = 0;
    if (rd_burst && rd_end >= from_edge) rd_end = from_edge - 1;
  endfunction

  // Ends the read burst at clock_edge `cycle`; auto precharge then starts at once.
  function automatic void end_read_burst(longint cut_edge);
    if (!rd_burst) return;
    cancel_reads(cut_edge);
    rd_burst = 0;
    if (rd_ap && bank_active[rd_bank] && bank_ap_at[rd_bank] > cycle) begin
      bank_ap_at[rd_bank] = cycle;
      check_ras(rd_bank, cycle);
    end
  endfunction

  function automatic void check_ras(int bank, longint start);
    if (start - bank_act_at[bank] < T_RAS)
      violation("tRAS", $sformatf("bank %0d precharge %0d clocks after ACTIVE", bank, start - bank_act_at[bank]));
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    logic [2:0] command;
    int bank;
    int column;
    bit ap;
    bit write_edge;

    cycle++;
    last_clock_rise = $realtime;
    command = cs_n ? CMD_NOP : {ras_n, cas_n, we_n};
    bank = int'(ba);
    column = int'(a[7:0]);
    ap = a[10];

    for (int i = 3; i > 0; i--) dqm_history[i] = dqm_history[i - 1];
    dqm_history[0] = dqm;

    if (setup_checks_on && $realtime - last_pin_change < T_IS_NS)
      violation("tIS", $sformatf("command or address changed %.2f ns before CLK", $realtime - last_pin_change));

    // auto precharge completion
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && bank_ap[b] && cycle >= bank_ap_at[b]) close_bank(b, bank_ap_at[b]);

    // tRAS max
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && !bank_ras_max_flagged[b] && cycle - bank_act_at[b] > T_RAS_MAX) begin
        violation("tRAS_max", $sformatf("bank %0d open for %0d clocks", b, cycle - bank_act_at[b]));
        bank_ras_max_flagged[b] = 1;
      end

    // refresh interval
    if (refresh_origin >= 0.0) begin
      int due;
      int debt;
      due = int'(($realtime - refresh_origin) / T_REFI_NS - 0.5);
      debt = due - refresh_done;
      if (debt > refresh_debt_max) refresh_debt_max = debt;
      if (debt > REFRESH_POSTPONE && !refresh_flagged) begin
        violation("tREF", $sformatf("%0d refreshes owed, %0d allowed", debt, REFRESH_POSTPONE));
        refresh_flagged = 1;
      end
      if (debt <= REFRESH_POSTPONE) refresh_flagged = 0;
    end

    // Refresh gap at every clock, from the first AUTO REFRESH of the power-up on. A reset of the
    // controller does not pause it, because the device keeps losing charge.
    if (last_refresh_time >= 0.0 && !refresh_gap_flagged &&
        $realtime - last_refresh_time > (REFRESH_POSTPONE + 1) * T_REFI_NS) begin
      violation("tREF_gap", $sformatf("no AUTO REFRESH for %.0f ns, at most %0d may be postponed (%.0f ns)",
                                      $realtime - last_refresh_time, REFRESH_POSTPONE,
                                      (REFRESH_POSTPONE + 1) * T_REFI_NS));
      refresh_gap_flagged = 1;
    end

    // clock enable
    if (!cke) begin
      if (init_step == 0) init_wait_count = 0;
      if (wr_burst || rd_burst) violation("cke", "CKE low during a burst (clock suspend is not supported)");
    end else begin

      // power-up wait
      if (init_step == 0) begin
        setup_checks_on = 1;
        if (command == CMD_NOP) init_wait_count++;
        else if (init_wait_count < INIT_WAIT) begin
          violation("init", $sformatf("command %b after %0d of %0d NOP clocks", command, init_wait_count, INIT_WAIT));
          init_wait_count = INIT_WAIT;
        end
        if (command != CMD_NOP) init_step = 1;
      end

      // write data
      write_edge = 0;
      if (wr_burst && !(command == CMD_RD || command == CMD_WR || command == CMD_BST ||
                        (command == CMD_PRE && (a[10] || bank == wr_bank)))) begin
        write_edge = 1;
      end else if (wr_burst) begin
        end_write_burst();
      end

      if (command != CMD_NOP) command_cycles++;

      case (command)
        CMD_ACT: begin
          check_common("ACTIVE");
          if (!mode_loaded) violation("init", "ACTIVE before LOAD MODE");
          if (bank_active[bank])
            violation("bank_state", $sformatf("ACTIVE to bank %0d which is already active", bank));
          else if (cycle < bank_idle_at[bank])
            violation("tRP", $sformatf("ACTIVE bank %0d %0d clocks after precharge", bank,
                                       cycle - (bank_idle_at[bank] - T_RP)));
          if (cycle - bank_act_at[bank] < T_RC)
            violation("tRC", $sformatf("ACTIVE bank %0d %0d clocks after previous ACTIVE", bank, cycle - bank_act_at[bank]));
          if (cycle - last_act < T_RRD)
            violation("tRRD", $sformatf("ACTIVE %0d clocks after ACTIVE to another bank", cycle - last_act));
          bank_active[bank] = 1;
          bank_ap[bank] = 0;
          bank_row[bank] = int'(a);
          bank_act_at[bank] = cycle;
          bank_ras_max_flagged[bank] = 0;
          last_act = cycle;
        end

        CMD_RD, CMD_WR: begin
          string what;
          what = (command == CMD_RD) ? "READ" : "WRITE";
          check_common(what);
          if (!bank_active[bank])
            violation("bank_state", $sformatf("%s to bank %0d which is not active", what, bank));
          else begin
            if (bank_ap[bank])
              violation("bank_state", $sformatf("%s to bank %0d after a burst with auto precharge", what, bank));
            if (cycle - bank_act_at[bank] < T_RCD)
              violation("tRCD", $sformatf("%s bank %0d %0d clocks after ACTIVE", what, bank, cycle - bank_act_at[bank]));
          end

          // interrupted read burst
          if (rd_burst) begin
            if (rd_ap && rd_bank == bank)
              violation("burst", $sformatf("%s interrupts a read with auto precharge on the same bank", what));
            if (command == CMD_WR) begin
              if (out_valid[slot(cycle)] && (dqm_history[2] != 4'hf))
                violation("contention", "WRITE data meets unmasked read data on DQ");
              else if (out_valid[slot(cycle - 1)] && (dqm_history[3] != 4'hf))
                violation("contention", "WRITE data one clock after unmasked read data (no bus turnaround)");
              end_read_burst(cycle);
            end else begin
              end_read_burst(cycle + CL);
            end
          end else if (command == CMD_WR && (out_valid[slot(cycle)] || out_valid[slot(cycle - 1)])) begin
            if (out_valid[slot(cycle)] && dqm_history[2] != 4'hf)
              violation("contention", "WRITE data meets read data still on DQ");
            else if (out_valid[slot(cycle - 1)] && dqm_history[3] != 4'hf)
              violation("contention", "WRITE data one clock after read data (no bus turnaround)");
            cancel_reads(cycle);
          end
          if (wr_burst) begin
            if (wr_ap && wr_bank == bank)
              violation("burst", $sformatf("%s interrupts a write with auto precharge on the same bank", what));
          end

          if (bank_active[bank]) begin
            if (command == CMD_RD) begin
              for (int i = 0; i < BL; i++) begin
                longint clock_edge;
                clock_edge = cycle + CL + i;
                out_valid[slot(clock_edge)] = 1;
                out_data[slot(clock_edge)] = fetch(bank, bank_row[bank], burst_column(column, i));
              end
              rd_burst = 1;
              rd_bank = bank;
              rd_end = cycle + CL + BL - 1;
              rd_ap = ap;
              if (ap) begin
                bank_ap[bank] = 1;
                bank_ap_at[bank] = cycle + BL;
                check_ras(bank, cycle + BL);
              end
            end else begin
              wr_burst = 1;
              wr_bank = bank;
              wr_col = column;
              wr_index = 0;
              wr_ap = ap;
              write_edge = 1;
              if (ap) begin
                bank_ap[bank] = 1;
                bank_ap_at[bank] = cycle + BL - 1 + T_WR;
                check_ras(bank, bank_ap_at[bank]);
              end
            end
          end
        end

        CMD_PRE: begin
          check_common("PRECHARGE");
          if (init_step == 1) begin
            if (!a[10]) violation("init", "first command after the wait is not PRECHARGE ALL");
            init_step = 2;
          end
          for (int b = 0; b < 4; b++) begin
            if (a[10] || b == bank) begin
              if (bank_active[b]) begin
                if (bank_ap[b])
                  violation("bank_state", $sformatf("PRECHARGE to bank %0d during auto precharge", b));
                check_ras(b, cycle);
                if (cycle - bank_wdata_at[b] < T_WR)
                  violation("tWR", $sformatf("PRECHARGE bank %0d %0d clocks after write data", b, cycle - bank_wdata_at[b]));
                close_bank(b, cycle);
              end
              if (rd_burst && rd_bank == b) end_read_burst(cycle + CL);
            end
          end
        end

        CMD_REF: begin
          check_common("AUTO REFRESH");
          check_all_idle("AUTO REFRESH");
          if (init_step == 1) violation("init", "AUTO REFRESH before PRECHARGE ALL");
          if (init_step == 2) begin
            init_refreshes++;
          end else if (init_step == 4) begin
            if (last_refresh_time >= 0.0 && $realtime - last_refresh_time > refresh_gap_max)
              refresh_gap_max = $realtime - last_refresh_time;
            if (refresh_done < int'(($realtime - refresh_origin) / T_REFI_NS - 0.5) + REFRESH_POSTPONE)
              refresh_done++;
          end
          last_refresh_time = $realtime;
          refresh_gap_flagged = 0;
          last_ref = cycle;
        end

        CMD_MRS: begin
          check_common("LOAD MODE");
          check_all_idle("LOAD MODE");
          if (a != MODE_VALUE || ba != 2'b00)
            violation("mode", $sformatf("LOAD MODE value %03h bank %0d, expected %03h", a, ba, MODE_VALUE));
          if (init_step == 1) violation("init", "LOAD MODE before PRECHARGE ALL");
          if (init_step == 2 && init_refreshes < 8)
            violation("init", $sformatf("LOAD MODE after %0d AUTO REFRESH, 8 needed", init_refreshes));
          if (init_step == 2 || init_step == 1) begin
            init_step = 4;
            ready_cycle = cycle;
            refresh_origin = $realtime;
            refresh_done = 0;
          end
          mode_loaded = 1;
          last_mrs = cycle;
        end

        CMD_BST: begin
          check_common("BURST TERMINATE");
          if (rd_burst) begin
            if (rd_ap) violation("burst", "BURST TERMINATE on a read with auto precharge");
            end_read_burst(cycle + CL - 1);
          end
        end

        default: ;
      endcase

      // write data at this edge
      if (write_edge) begin
        bit [21:0] k;
        bit [31:0] word;
        k = key(wr_bank, bank_row[wr_bank], burst_column(wr_col, wr_index));
        word = memory[k];
        for (int i = 0; i < 4; i++)
          if (!dqm[i]) word[8*i +: 8] = dq_in[8*i +: 8];
        memory[k] = word;
        if (dqm != 4'hf) bank_wdata_at[wr_bank] = cycle;
        if ($realtime - last_dq_change < T_IS_NS)
          violation("tIS", $sformatf("write data changed %.2f ns before CLK", $realtime - last_dq_change));
        last_wdata_edge_time = $realtime;
        data_cycles++;
        wr_index++;
        if (wr_index == BL) wr_burst = 0;
      end
    end

    // read data launch for the next clock_edge, released tOH after this edge
    if (rd_burst && cycle >= rd_end) rd_burst = 0;
    if (out_valid[slot(cycle)]) begin
      data_cycles++;
      out_valid[slot(cycle)] = 0;
    end
    begin
      bit next_valid;
      bit [31:0] next_word;
      bit [3:0] next_mask;
      next_valid = out_valid[slot(cycle + 1)];
      next_word = out_data[slot(cycle + 1)];
      next_mask = dqm_history[1];   // DQM latency 2 for reads
      if (next_valid || dq_oe != 4'b0) fork
        begin
          #(T_OH_NS + OUTPUT_DELAY_NS);
          if (next_valid) begin
            dq_out = 'x;
            dq_oe = ~next_mask;
          end else begin
            dq_oe = 4'b0;
          end
        end
        begin
          #(T_AC_NS + OUTPUT_DELAY_NS);
          if (next_valid) begin
            dq_out = next_word;
            dq_oe = ~next_mask;
          end
        end
      join_none
    end
  end

  // REPORT
  function automatic void report();
    real load = (ready_cycle >= 0 && cycle > ready_cycle) ? real'(data_cycles) / real'(cycle - ready_cycle) : 0.0;
    string rules = "";
    for (int i = 0; i < rules_used; i++) rules = {rules, $sformatf(" %s %0d", rule_name[i], rule_count[i])};
    $display("%s: %0d clocks after init, %0d data, load %.3f, %0d commands, longest refresh gap %.0f ns, most refreshes owed %0d, %0d errors%s",
             NAME, cycle - ready_cycle, data_cycles, load, command_cycles, refresh_gap_max, refresh_debt_max, errors,
             rules_used > 0 ? {" (", rules.substr(1, rules.len() - 1), ")"} : "");
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      bank_ap[b] = 0;
      bank_act_at[b] = -1000;
      bank_idle_at[b] = 0;
      bank_wdata_at[b] = -1000;
      bank_ras_max_flagged[b] = 0;
    end
    for (int i = 0; i < 16; i++) out_valid[i] = 0;
    for (int i = 0; i < 4; i++) dqm_history[i] = 4'h0;
  end

endmodule
