// WR gap trace of the drain scheduler

module drain_trace (
  input logic        clk,
  input logic        rst,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [1:0]  cmd_type,
  input logic        cmd_rank,
  input logic [2:0]  cmd_bg,
  input logic [1:0]  cmd_bank,
  input logic        mon_valid,
  input logic [2:0]  mon_type,
  input logic        mon_rank,
  input logic [2:0]  place_state [8],
  input logic [3:0]  place_bank [8],
  input logic [4:0]  place_wait [8],
  input logic [63:0] ofr_rowhit,
  input logic [63:0] ofr_ready,
  input logic [63:0] bank_open,
  input logic [63:0] bank_settled,
  input logic [2:0]  act_state [2],
  input logic [5:0]  act_bank [2],
  input logic        current_rank,
  input logic [7:0]  run_count,
  input logic        rank_switch
);

  localparam int HISTORY = 40;
  localparam int NEVER = -1000000;

  // Causes, in the order of the summary
  localparam int CAUSE_SLOT = 0;
  localparam int CAUSE_LONG = 1;
  localparam int CAUSE_PREPARE = 2;
  localparam int CAUSE_FILL = 3;
  localparam int CAUSE_REQUEST = 4;
  localparam int CAUSE_ACT = 5;
  localparam int CAUSE_EMPTY = 6;
  localparam int CAUSES = 7;

  localparam int CONTEXT_RANK = 0;
  localparam int CONTEXT_OWN_REFRESH = 1;
  localparam int CONTEXT_OTHER_REFRESH = 2;
  localparam int CONTEXT_STEADY = 3;
  localparam int CONTEXTS = 4;

  string cause_name [CAUSES] = '{"WR ready, slot not used", "tCCD_L_WR (prepared WRs only in recent groups)",
                                 "prepare pipeline latency", "lookup fill stall", "row hit, no WR requested",
                                 "ACT not yet issued or tRCD", "no line for an eligible group"};
  string context_name [CONTEXTS] = '{"after a rank change", "own refresh recovery", "other rank in refresh",
                                     "steady run"};

  int tccd_l_wr = 24;
  int dump_from = -1;
  int dump_to = -2;
  int cycle;
  int last_wr_cycle = NEVER;
  int last_wr_rank = -1;
  int run_index = 0;
  int last_group_wr [16];
  int last_refresh [2];
  int last_rank_event [2];
  int gaps [16];
  int cause_count [CAUSES];
  int cause_lost [CAUSES];
  int table_count [CONTEXTS][CAUSES];
  int table_lost [CONTEXTS][CAUSES];
  int pairs = 0;
  int pair_sum = 0;
  int rank_changes = 0;

  // State of recent cycles, so that a gap is judged at its decision cycle
  int   hist_cycle [HISTORY];
  logic [2:0]  hist_place_state [HISTORY][8];
  logic [3:0]  hist_place_bank [HISTORY][8];
  logic [4:0]  hist_place_wait [HISTORY][8];
  logic [63:0] hist_rowhit [HISTORY];
  logic [63:0] hist_ready [HISTORY];
  logic [63:0] hist_open [HISTORY];
  logic [63:0] hist_settled [HISTORY];
  logic [1:0]  hist_act_busy [HISTORY];
  logic [5:0]  hist_act_bank [HISTORY][2];
  logic        hist_cmd_valid [HISTORY];
  logic        hist_cmd_ready [HISTORY];
  logic [1:0]  hist_cmd_type [HISTORY];
  logic        hist_mon [HISTORY];

  initial begin
    void'($value$plusargs("tccd_l_wr=%d", tccd_l_wr));
    void'($value$plusargs("drain_dump_from=%d", dump_from));
    void'($value$plusargs("drain_dump_to=%d", dump_to));
    for (int g = 0; g < 16; g++) begin
      last_group_wr[g] = NEVER;
    end
    for (int r = 0; r < 2; r++) begin
      last_refresh[r] = NEVER;
      last_rank_event[r] = NEVER;
    end
  end

  // Slice offer index of a global bank {rank, bg, bank}
  function automatic int offer_index(int bank);
    int rank;
    int group;
    rank = bank / 32;
    group = (bank / 4) % 8;
    return (group / 2) * 16 + rank * 8 + (group % 2) * 4 + bank % 4;
  endfunction

  function automatic int place_global(int q, logic [3:0] local_bank);
    return local_bank[3] * 32 + (q / 2) * 8 + local_bank[2:0];
  endfunction

  function automatic string group_list(logic [7:0] groups);
    string text;
    text = "";
    for (int g = 0; g < 8; g++) begin
      if (groups[g]) begin
        text = {text, $sformatf("%0d", g)};
      end
    end
    return (text == "") ? "-" : text;
  endfunction

  function automatic string state_name(logic [2:0] state);
    case (state)
      3'd1: return "requested";
      3'd2: return "prepared";
      3'd3: return "presented";
      3'd4: return "cancelled";
      3'd5: return "settling";
      default: return "free";
    endcase
  endfunction

  // Judge a gap from the state at its decision cycle
  task automatic judge(int rank, int slot, int now, int gap, int next_group);
    int h;
    int decision;
    logic [7:0] eligible;
    logic [7:0] ready_groups;
    logic [7:0] ready_eligible;
    logic [7:0] asked_groups;
    logic [7:0] asked_eligible;
    logic [7:0] stalled;
    logic [7:0] hit_groups;
    logic [7:0] hit_placed;
    logic [7:0] line_groups;
    logic [7:0] act_groups;
    int cause;
    int setting;
    int lost;
    string slot_use;
    string place_use;

    // The choice for a WR presented at the slot is made three cycles before it
    decision = slot - 3;
    h = -1;
    for (int i = 0; i < HISTORY; i++) begin
      if (hist_cycle[i] == decision) begin
        h = i;
      end
    end
    if (h < 0) begin
      $display("DRAIN TRACE: no state kept for cycle %0d", decision);
      return;
    end

    eligible = '0;
    for (int g = 0; g < 8; g++) begin
      eligible[g] = slot - last_group_wr[rank * 8 + g] >= tccd_l_wr;
    end

    ready_groups = '0;
    asked_groups = '0;
    stalled = '0;
    hit_placed = '0;
    for (int q = 0; q < 8; q++) begin
      int bank;
      int group;
      bank = place_global(q, hist_place_bank[h][q]);
      group = (bank / 4) % 8;
      if (bank / 32 != rank) begin
        continue;
      end
      if (hist_place_state[h][q] == 3'd2 || hist_place_state[h][q] == 3'd3) begin
        ready_groups[group] = 1'b1;
      end
      if (hist_place_state[h][q] == 3'd1) begin
        asked_groups[group] = 1'b1;
        if (hist_place_wait[h][q] > 5'd6) begin
          stalled[group] = 1'b1;
        end
      end
      if (hist_place_state[h][q] != 3'd0) begin
        hit_placed[group] = 1'b1;
      end
    end
    ready_eligible = ready_groups & eligible;
    asked_eligible = asked_groups & eligible;

    hit_groups = '0;
    line_groups = '0;
    for (int b = rank * 32; b < rank * 32 + 32; b++) begin
      int group;
      group = (b / 4) % 8;
      if (hist_rowhit[h][offer_index(b)] && hist_open[h][b] && hist_settled[h][b]) begin
        hit_groups[group] = 1'b1;
      end
      if (hist_ready[h][offer_index(b)]) begin
        line_groups[group] = 1'b1;
      end
    end
    act_groups = '0;
    for (int m = 0; m < 2; m++) begin
      if (hist_act_busy[h][m] && hist_act_bank[h][m] / 32 == rank) begin
        act_groups[(hist_act_bank[h][m] / 4) % 8] = 1'b1;
      end
    end

    // Command port use in the cycles before the slot
    slot_use = "";
    for (int i = 0; i < HISTORY; i++) begin
      if (hist_cycle[i] >= slot - 1 && hist_cycle[i] < now) begin
        if (hist_mon[i]) begin
          slot_use = {slot_use, $sformatf(" %0d mon", hist_cycle[i])};
        end else if (hist_cmd_valid[i]) begin
          string kind;
          if (hist_cmd_type[i] == 2'd0) begin
            kind = "ACT";
          end else if (hist_cmd_type[i] == 2'd1) begin
            kind = "WR";
          end else begin
            kind = "PRE";
          end
          if (!hist_cmd_ready[i]) begin
            kind = {kind, " held"};
          end
          slot_use = {slot_use, $sformatf(" %0d %s", hist_cycle[i], kind)};
        end
      end
    end

    if (ready_eligible != 0) begin
      cause = CAUSE_SLOT;
    end else if (ready_groups != 0 && asked_eligible == 0 && (hit_groups & eligible & ~hit_placed) == 0) begin
      cause = CAUSE_LONG;
    end else if (asked_eligible != 0) begin
      cause = ((stalled & eligible) != 0) ? CAUSE_FILL : CAUSE_PREPARE;
    end else if ((hit_groups & eligible) != 0) begin
      cause = CAUSE_REQUEST;
    end else if ((line_groups & eligible) != 0) begin
      cause = CAUSE_ACT;
    end else if (ready_groups != 0) begin
      cause = CAUSE_LONG;
    end else begin
      cause = CAUSE_EMPTY;
    end

    // Count the settings from the default TRFC
    if (slot - last_refresh[rank] < 354 + 400) begin
      setting = CONTEXT_OWN_REFRESH;
    end else if (run_index <= 12) begin
      setting = CONTEXT_RANK;
    end else if (slot - last_refresh[1 - rank] < 354 + 400) begin
      setting = CONTEXT_OTHER_REFRESH;
    end else begin
      setting = CONTEXT_STEADY;
    end

    lost = gap - 4;
    cause_count[cause]++;
    cause_lost[cause] += lost;
    table_count[setting][cause]++;
    table_lost[setting][cause] += lost;
    // Say what holds the places of the slices whose eligible groups have row hits
    place_use = "";
    for (int s = 0; s < 4; s++) begin
      if ((hit_groups & eligible & ~ready_groups & ~asked_groups) & (8'b11 << (2 * s))) begin
        place_use = {place_use, $sformatf(" slice%0d:", s)};
        for (int p = 0; p < 2; p++) begin
          int bank;
          bank = place_global(2 * s + p, hist_place_bank[h][2 * s + p]);
          if (hist_place_state[h][2 * s + p] == 3'd0) begin
            place_use = {place_use, " free"};
          end else begin
            place_use = {place_use, $sformatf(" %s r%0dg%0d", state_name(hist_place_state[h][2 * s + p]), bank / 32,
                                              (bank / 4) % 8)};
          end
        end
      end
    end
    $display("DRAIN GAP cycle %0d rank %0d gap %0d to bg%0d, run WR %0d, REF %0d/%0d ago: %s; %s",
             now, rank, gap, next_group, run_index,
             last_refresh[rank] == NEVER ? -1 : slot - last_refresh[rank],
             last_refresh[1 - rank] == NEVER ? -1 : slot - last_refresh[1 - rank],
             cause_name[cause], context_name[setting]);
    $display("DRAIN GAP   at cycle %0d: past tCCD_L_WR %s, prepared %s, requested %s (fill wait %s), open row hits %s, lines %s, ACT requests %s, port%s",
             decision, group_list(eligible), group_list(ready_groups), group_list(asked_groups), group_list(stalled),
             group_list(hit_groups), group_list(line_groups), group_list(act_groups), slot_use);
    if (place_use != "") begin
      $display("DRAIN GAP   places of eligible groups with row hits:%s", place_use);
    end
  endtask

  always @(posedge clk) begin
    cycle = $root.wdb_tb.core_cycle - 1;

    // Keep this cycle's state
    for (int i = HISTORY - 1; i > 0; i--) begin
      hist_cycle[i] = hist_cycle[i - 1];
      hist_place_state[i] = hist_place_state[i - 1];
      hist_place_bank[i] = hist_place_bank[i - 1];
      hist_place_wait[i] = hist_place_wait[i - 1];
      hist_rowhit[i] = hist_rowhit[i - 1];
      hist_ready[i] = hist_ready[i - 1];
      hist_open[i] = hist_open[i - 1];
      hist_settled[i] = hist_settled[i - 1];
      hist_act_busy[i] = hist_act_busy[i - 1];
      hist_act_bank[i] = hist_act_bank[i - 1];
      hist_cmd_valid[i] = hist_cmd_valid[i - 1];
      hist_cmd_ready[i] = hist_cmd_ready[i - 1];
      hist_cmd_type[i] = hist_cmd_type[i - 1];
      hist_mon[i] = hist_mon[i - 1];
    end
    hist_cycle[0] = cycle;
    hist_place_state[0] = place_state;
    hist_place_bank[0] = place_bank;
    hist_place_wait[0] = place_wait;
    hist_rowhit[0] = ofr_rowhit;
    hist_ready[0] = ofr_ready;
    hist_open[0] = bank_open;
    hist_settled[0] = bank_settled;
    hist_act_busy[0] = {act_state[1] != 3'd0, act_state[0] != 3'd0};
    hist_act_bank[0] = act_bank;
    hist_cmd_valid[0] = cmd_valid;
    hist_cmd_ready[0] = cmd_ready;
    hist_cmd_type[0] = cmd_type;
    hist_mon[0] = mon_valid;

    // Dump the places in a window given by +drain_dump_from and +drain_dump_to
    if (cycle >= dump_from && cycle <= dump_to) begin
      string text;
      text = "";
      for (int q = 0; q < 8; q++) begin
        int bank;
        bank = place_global(q, place_bank[q]);
        text = {text, $sformatf(" %0d:r%0dg%0d", place_state[q], bank / 32, (bank / 4) % 8)};
      end
      $display("DRAIN DUMP %0d rank %0d run %0d switch %0d places%s cmd %0d%0d t%0d", cycle, current_rank, run_count,
               rank_switch, text, cmd_valid, cmd_ready, cmd_type);
    end

    // Rank-wide events of other sources
    if (!rst && mon_valid && (mon_type == 3'd4 || mon_type == 3'd5)) begin
      last_rank_event[mon_rank] = cycle;
      if (mon_type == 3'd5) begin
        last_refresh[mon_rank] = cycle;
        $display("DRAIN EVENT cycle %0d REF rank %0d", cycle, mon_rank);
      end
    end

    // Accepted WRs, paired as the bench pairs them
    if (!rst && cmd_valid && cmd_ready && cmd_type == 2'd1) begin
      int rank;
      int group;
      rank = cmd_rank;
      group = cmd_bg;
      if (rank != last_wr_rank) begin
        int ready_new;
        int ready_old;
        ready_new = 0;
        ready_old = 0;
        for (int q = 0; q < 8; q++) begin
          if (place_state[q] == 3'd2) begin
            if (place_bank[q][3] == rank[0]) begin
              ready_new++;
            end else begin
              ready_old++;
            end
          end
        end
        $display("DRAIN SWITCH cycle %0d to rank %0d after %0d WRs of rank %0d, %0d cycles after its last; prepared %0d new, %0d old",
                 cycle, rank, run_index, last_wr_rank, cycle - last_wr_cycle, ready_new, ready_old);
        run_index = 1;
        rank_changes++;
      end else begin
        run_index++;
      end
      if ($root.wdb_tb.measuring && last_wr_rank == rank && last_wr_cycle != NEVER &&
          last_rank_event[rank] < last_wr_cycle) begin
        int gap;
        gap = cycle - last_wr_cycle;
        pairs++;
        pair_sum += gap;
        gaps[gap > 15 ? 15 : gap]++;
        if (gap > 4) begin
          judge(rank, last_wr_cycle + 4, cycle, gap, group);
        end
      end
      last_group_wr[rank * 8 + group] = cycle;
      last_wr_cycle = cycle;
      last_wr_rank = rank;
    end
  end

  final begin
    int total_lost;
    total_lost = 0;
    $display("DRAIN SUMMARY %0d same-rank pairs, mean %0.3f cycles, %0d rank changes", pairs,
             pairs == 0 ? 0.0 : real'(pair_sum) / real'(pairs), rank_changes);
    for (int g = 5; g < 16; g++) begin
      if (gaps[g] > 0) begin
        $display("DRAIN SUMMARY gap %0d%s: %0d", g, g == 15 ? "+" : "", gaps[g]);
      end
    end
    for (int c = 0; c < CAUSES; c++) begin
      total_lost += cause_lost[c];
      if (cause_count[c] > 0) begin
        $display("DRAIN SUMMARY cause %s: %0d gaps, %0d cycles lost", cause_name[c], cause_count[c], cause_lost[c]);
      end
    end
    for (int x = 0; x < CONTEXTS; x++) begin
      for (int c = 0; c < CAUSES; c++) begin
        if (table_count[x][c] > 0) begin
          $display("DRAIN SUMMARY context %s, cause %s: %0d gaps, %0d cycles lost", context_name[x], cause_name[c],
                   table_count[x][c], table_lost[x][c]);
        end
      end
    end
    $display("DRAIN SUMMARY %0d cycles lost in all", total_lost);
  end

endmodule

bind wdb_sched drain_trace u_drain_trace (.*);
