// Behavioural SDR SDRAM (4 banks, 4096 rows, 256 columns of 32 bits) with timing checks for the unit testbench.
`timescale 1ns / 1ps

module tb_sdr_model #(
  parameter int  INIT_CYCLES = 100,
  parameter real T_AC        = 5.4,   // clock to data valid, assumed -7 part
  parameter real T_OH        = 2.5    // data hold after the next clock, assumed -7 part
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [11:0] a,
  input  wire [3:0]  dqm,
  input  wire [31:0] dq_in,           // DQ as seen at the SDRAM
  output logic [31:0] dq_out,
  output logic        dq_drive
);

  // RULES (clocks)
  localparam int CL = 3, BL = 8;
  localparam int T_RCD = 3, T_RP = 3, T_RAS = 6, T_RC = 8, T_RRD = 2, T_WR = 2, T_RFC = 8, T_MRD = 2;
  localparam int T_REF = 1953;
  localparam int T_RAS_MAX = 12500;      // 100 us
  localparam int REFRESH_GAP_MAX = 17578;  // nine intervals of 64 ms / 4096, so at most 8 postponed
  localparam logic [11:0] MODE_WORD = 12'h033;

  localparam logic [3:0] NOP = 4'b0111, ACT = 4'b0011, READ = 4'b0101, WRITE = 4'b0100;
  localparam logic [3:0] PRE = 4'b0010, REF = 4'b0001, MODE = 4'b0000, BST = 4'b0110;

  // STATE
  int     errors = 0;
  longint cycle = 0;
  int     init_step = 0;                 // 0 wait, 1 refreshes, 2 mode, 3 running
  bit     restarted = 0;                 // initialised once, so the device holds its mode and charge
  int     nop_count = 0;
  int     init_refreshes = 0;
  longint refresh_at = -1;
  longint refresh_any_at = -1;           // last AUTO REFRESH of any kind, kept through restarts
  bit     refresh_gap_flagged = 0;
  int     refresh_gap_max = 0;
  int     refresh_count = 0;
  longint data_words = 0;

  bit     open_bank [4];
  int     open_row  [4];
  longint act_at    [4];
  longint idle_at   [4];                 // earliest ACT after the bank precharged
  bit     auto_pre  [4];
  bit     ras_max_flagged [4];
  longint pre_at    [4];                 // auto precharge start
  longint last_act = -100, last_ref = -100, last_mode = -100;

  bit     wr_active = 0;
  int     wr_bank, wr_row, wr_column, wr_index;
  longint last_read_data = -100;         // edge of the last read word on DQ

  bit        read_valid [longint];
  bit [31:0] read_word  [longint];

  bit [31:0] memory [bit [21:0]];

  function automatic void fail(string rule, string text);
    errors++;
    if (errors <= 20) $display("%0.1f ns SDRAM ERROR %s: %s", $realtime, rule, text);
  endfunction

  function automatic bit [31:0] fetch(int bank, int row, int column);
    bit [21:0] key = {bank[1:0], row[11:0], column[7:0]};
    return memory.exists(key) ? memory[key] : 32'hdead_0000 | 32'(key);
  endfunction

  // A reset of the controller leaves the device powered, with its mode, open rows and refresh
  // debt, so only the power-up wait and its refresh count are not asked again.
  task automatic restart();
    if (init_step == 3) restarted = 1;
    init_step = 0;
    nop_count = 0;
    init_refreshes = 0;
    refresh_at = -1;
  endtask

  function automatic void bank_ready(string what, int bank);
    if (open_bank[bank]) fail("bank", $sformatf("%s to bank %0d which is open", what, bank));
    else if (cycle < idle_at[bank])
      fail("tRP", $sformatf("%s to bank %0d %0d clocks early", what, bank, idle_at[bank] - cycle));
  endfunction

  always @(posedge clk) begin
    logic [3:0] command;
    int bank, column;

    cycle++;
    command = cs_n ? NOP : {1'b0, ras_n, cas_n, we_n};
    bank = int'(ba);
    column = int'(a[7:0]);

    // auto precharge
    for (int b = 0; b < 4; b++)
      if (open_bank[b] && auto_pre[b] && cycle >= pre_at[b]) begin
        open_bank[b] = 0;
        auto_pre[b] = 0;
        idle_at[b] = pre_at[b] + T_RP;
      end

    // write data
    if (wr_active) begin
      automatic bit [21:0] key = {wr_bank[1:0], wr_row[11:0], 8'(wr_column | ((wr_column + wr_index) & 7))};
      if (dqm != 4'h0 && init_step == 3) fail("dqm", "write data masked");
      memory[key] = dq_in;
      data_words++;
      wr_index++;
      if (wr_index == BL) wr_active = 0;
    end

    if (!cke && init_step != 0) fail("cke", "CKE low");
    if (!cke) nop_count = 0;

    if (command != NOP && init_step == 0 && !restarted && nop_count < INIT_CYCLES)
      fail("init", $sformatf("command %b after %0d NOP clocks", command, nop_count));
    if (command != NOP && command != REF && cycle - last_ref < T_RFC)
      fail("tRFC", $sformatf("command %b %0d clocks after AUTO REFRESH", command, cycle - last_ref));
    if (command != NOP && cycle - last_mode < T_MRD)
      fail("tMRD", $sformatf("command %b %0d clocks after LOAD MODE", command, cycle - last_mode));
    if (wr_active && command inside {READ, WRITE, PRE, BST})
      fail("burst", "write burst interrupted");

    case (command)
      NOP: nop_count++;

      PRE: begin
        if (init_step == 3 || !a[10]) fail("init", "PRECHARGE outside the initialisation");
        for (int b = 0; b < 4; b++) begin
          if (open_bank[b] && !auto_pre[b] && cycle - act_at[b] < T_RAS)
            fail("tRAS", $sformatf("bank %0d precharged %0d clocks after ACTIVE", b, cycle - act_at[b]));
          if (!(open_bank[b] && auto_pre[b])) begin
            open_bank[b] = 0;
            idle_at[b] = cycle + T_RP;
          end
        end
        if (init_step == 0) init_step = 1;
      end

      REF: begin
        if (init_step == 0 && !restarted) fail("init", "AUTO REFRESH before PRECHARGE ALL");
        if (cycle - last_ref < T_RFC) fail("tRFC", "AUTO REFRESH too early");
        for (int b = 0; b < 4; b++) bank_ready("AUTO REFRESH", b);
        if (init_step != 3) init_refreshes++;
        if (init_step == 3) begin
          refresh_count++;
          if (int'(cycle - refresh_at) > refresh_gap_max) refresh_gap_max = int'(cycle - refresh_at);
        end
        refresh_at = cycle;
        refresh_any_at = cycle;
        refresh_gap_flagged = 0;
        last_ref = cycle;
      end

      MODE: begin
        if (!restarted && (init_step != 1 || init_refreshes < 8))
          fail("init", $sformatf("LOAD MODE after %0d AUTO REFRESH", init_refreshes));
        if (a != MODE_WORD || ba != 2'b00) fail("mode", $sformatf("LOAD MODE %03h", a));
        for (int b = 0; b < 4; b++) bank_ready("LOAD MODE", b);
        init_step = 3;
        last_mode = cycle;
        refresh_at = cycle;
      end

      ACT: begin
        if (init_step != 3 && !restarted) fail("init", "ACTIVE before LOAD MODE");
        if (init_step != 3) begin
          init_step = 3;
          refresh_at = last_ref;
        end
        bank_ready("ACTIVE", bank);
        if (cycle - act_at[bank] < T_RC) fail("tRC", $sformatf("bank %0d", bank));
        if (cycle - last_act < T_RRD) fail("tRRD", $sformatf("%0d clocks", cycle - last_act));
        open_bank[bank] = 1;
        open_row[bank] = int'(a);
        act_at[bank] = cycle;
        ras_max_flagged[bank] = 0;
        last_act = cycle;
      end

      READ, WRITE: begin
        automatic string what = command == READ ? "READ" : "WRITE";
        if (!open_bank[bank] || auto_pre[bank]) fail("bank", $sformatf("%s to closed bank %0d", what, bank));
        else if (cycle - act_at[bank] < T_RCD)
          fail("tRCD", $sformatf("%s %0d clocks after ACTIVE", what, cycle - act_at[bank]));
        if (a[9:8] != 2'b00 || a[11] != 1'b0 || column % BL != 0)
          fail("address", $sformatf("%s address %03h", what, a));
        if (command == WRITE && cycle <= last_read_data + 1)
          fail("turnaround", $sformatf("WRITE %0d clocks after the last read word", cycle - last_read_data));
        if (a[10]) begin
          auto_pre[bank] = 1;
          pre_at[bank] = command == READ ? cycle + BL : cycle + BL - 1 + T_WR;
          if (pre_at[bank] - act_at[bank] < T_RAS) fail("tRAS", $sformatf("bank %0d", bank));
        end
        if (command == READ) begin
          for (int i = 0; i < BL; i++) begin
            read_valid[cycle + CL + i] = 1;
            read_word[cycle + CL + i] = fetch(bank, open_row[bank], column | ((column + i) & 7));
          end
          last_read_data = cycle + CL + BL - 1;
        end else begin
          wr_active = 1;
          wr_bank = bank;
          wr_row = open_row[bank];
          wr_column = column;
          wr_index = 0;
          memory[{bank[1:0], open_row[bank][11:0], 8'(column)}] = dq_in;
          data_words++;
          wr_index = 1;
        end
      end

      default: fail("command", $sformatf("unexpected command %b", command));
    endcase

    if (init_step == 3 && cycle - refresh_at == T_REF + 1)
      fail("tREF", $sformatf("no AUTO REFRESH for %0d clocks", T_REF + 1));

    // data sheet limits, in reset and initialisation too
    for (int b = 0; b < 4; b++)
      if (open_bank[b] && !ras_max_flagged[b] && cycle - act_at[b] > T_RAS_MAX) begin
        fail("tRAS_max", $sformatf("bank %0d open for %0d clocks", b, cycle - act_at[b]));
        ras_max_flagged[b] = 1;
      end
    if (refresh_any_at >= 0 && !refresh_gap_flagged && cycle - refresh_any_at > REFRESH_GAP_MAX) begin
      fail("tREF_gap", $sformatf("no AUTO REFRESH for %0d clocks, %0d allowed", cycle - refresh_any_at,
                                 REFRESH_GAP_MAX));
      refresh_gap_flagged = 1;
    end

    // read data: the word for the next edge appears tAC after this one, the current word holds for tOH
    if (read_valid.exists(cycle)) begin
      read_valid.delete(cycle);
      read_word.delete(cycle);
      data_words++;
    end
    begin
      automatic bit        next_valid = read_valid.exists(cycle + 1);
      automatic bit [31:0] next_word  = next_valid ? read_word[cycle + 1] : 32'h0;
      fork
        begin
          #(T_OH);
          dq_out = 'x;
          dq_drive = next_valid;
        end
        begin
          #(T_AC);
          if (next_valid) dq_out = next_word;
        end
      join_none
    end
  end

  initial begin
    dq_out = 'x;
    dq_drive = 0;
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 0;
      act_at[b] = -100;
      idle_at[b] = 0;
      auto_pre[b] = 0;
      ras_max_flagged[b] = 0;
    end
  end

endmodule
