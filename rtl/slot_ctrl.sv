module slot_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  mode,
  input  logic [8:0]  first,
  input  logic [8:0]  last,

  output logic        open,
  input  logic        pair_start,
  input  logic        pair_filled,
  input  logic        pair_framing,

  output logic        fill_act,
  output logic [1:0]  fill_slot,
  output logic        corr_act,
  output logic [1:0]  corr_slot,
  output logic        hist_act,
  output logic [1:0]  hist_slot,
  output logic        out_act,
  output logic [1:0]  out_slot,

  output logic        corr_start,
  output logic [8:0]  corr_first,
  output logic [8:0]  corr_last,
  input  logic        corr_done,
  input  logic [11:0] corr_shift,
  input  logic        corr_lag_edge,
  input  logic        corr_no_peak,

  output logic        hist_start,
  output logic [11:0] hist_shift,
  output logic [8:0]  hist_first,
  output logic [8:0]  hist_last,
  output logic        hist_sel,
  input  logic        hist_done,
  input  logic [7:0]  hist_bin,
  output logic        init_clear,
  input  logic        clear_busy,

  output logic        out_start,
  output logic [11:0] out_shift,
  output logic        out_rotate,
  output logic [7:0]  out_bin,
  output logic [31:0] out_record,
  input  logic        out_done,

  input  logic        bist_pending,
  input  logic        bist_running,
  output logic        bist_go,

  output logic        mem_gate_en,
  output logic        corr_gate_en,
  output logic        hist_gate_en,
  output logic        out_gate_en,

  output logic        in_flight
);

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_FILL,
    SLOT_FILLED,
    SLOT_CORR,
    SLOT_CORRED,
    SLOT_HIST,
    SLOT_HISTED,
    SLOT_OUT
  } slot_state_t;

  // the gate opens in ARM and start follows in the first RUN cycle
  typedef enum logic [1:0] {
    ROLE_IDLE,
    ROLE_ARM,
    ROLE_RUN,
    ROLE_TAIL
  } role_state_t;

  typedef enum logic [3:0] {
    CTRL_CLEAR_ARM,
    CTRL_CLEAR_GO,
    CTRL_CLEAR_WAIT,
    CTRL_RUN,
    CTRL_DRAIN,
    CTRL_BIST_ARM,
    CTRL_BIST_GO,
    CTRL_BIST_RUN,
    CTRL_BIST_TAIL
  } ctrl_state_t;

  localparam int CORR = 0;
  localparam int HIST = 1;
  localparam int OUT = 2;

  slot_state_t slot_state [3];
  slot_state_t slot_state_next [3];
  role_state_t role_state [3];
  role_state_t role_state_next [3];
  logic [1:0]  role_slot [3];
  logic [1:0]  role_slot_next [3];
  ctrl_state_t ctrl_state;
  ctrl_state_t ctrl_state_next;
  logic [1:0]  fill_slot_next;
  logic [2:0]  role_done;
  logic [2:0]  role_finish;
  logic        all_empty;
  logic        open_next;
  logic        open_last;

  // per-slot settings and results
  typedef struct packed {
    logic [6:0]  sequence_number;
    logic        framing;
    logic        no_peak;
    logic        lag_edge;
    logic [1:0]  mode;
    logic [7:0]  bin;
    logic [11:0] shift;
    logic [8:0]  first;
    logic [8:0]  last;
  } slot_info_t;

  slot_info_t  slot_info [3];
  slot_info_t  corr_info;
  slot_info_t  hist_info;
  slot_info_t  out_info;
  logic [6:0]  sequence_count;

  localparam slot_state_t READY [3] = '{SLOT_FILLED, SLOT_CORRED, SLOT_HISTED};
  localparam slot_state_t BUSY [3] = '{SLOT_CORR, SLOT_HIST, SLOT_OUT};
  localparam slot_state_t FINISHED [3] = '{SLOT_CORRED, SLOT_HISTED, SLOT_EMPTY};

  assign role_done = {out_done, hist_done, corr_done};

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // slot 3 never occurs and reads as slot 2
  function automatic slot_state_t state_at(input slot_state_t states [3], input logic [1:0] slot);
    case (slot)
      2'd0: return states[0];
      2'd1: return states[1];
      default: return states[2];
    endcase
  endfunction

  function automatic slot_info_t info_at(input slot_info_t infos [3], input logic [1:0] slot);
    case (slot)
      2'd0: return infos[0];
      2'd1: return infos[1];
      default: return infos[2];
    endcase
  endfunction

  // slot and role hand-off. pair_start arrives late from the stream ports and is
  // merged last, into a slot that no role touches in that cycle.
  slot_state_t slot_state_roles [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_state_roles[s] = slot_state[s];
    end
    fill_slot_next = fill_slot;

    if (pair_filled) begin
      slot_state_roles[fill_slot] = SLOT_FILLED;
      fill_slot_next = next_slot(fill_slot);
    end

    for (int r = 0; r < 3; r++) begin
      role_state_next[r] = role_state[r];
      role_slot_next[r] = role_slot[r];
      role_finish[r] = 1'b0;
      case (role_state[r])
        ROLE_IDLE,
        ROLE_TAIL: begin
          if (state_at(slot_state, role_slot[r]) == READY[r]) begin
            role_state_next[r] = ROLE_ARM;
            slot_state_roles[role_slot[r]] = BUSY[r];
          end else begin
            role_state_next[r] = ROLE_IDLE;
          end
        end
        ROLE_ARM: begin
          role_state_next[r] = ROLE_RUN;
        end
        ROLE_RUN: begin
          if (role_done[r]) begin
            role_finish[r] = 1'b1;
            role_state_next[r] = ROLE_TAIL;
            role_slot_next[r] = next_slot(role_slot[r]);
            slot_state_roles[role_slot[r]] = FINISHED[r];
          end
        end
        default: begin
          role_state_next[r] = ROLE_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_state_next[s] = (pair_start && (fill_slot == 2'(s))) ? SLOT_FILL : slot_state_roles[s];
    end
  end

  always_comb begin
    all_empty = 1'b1;
    for (int s = 0; s < 3; s++) begin
      all_empty = all_empty & (slot_state[s] == SLOT_EMPTY);
    end
  end

  // admission, clearing and bist
  always_comb begin
    ctrl_state_next = ctrl_state;
    case (ctrl_state)
      CTRL_CLEAR_ARM: begin
        ctrl_state_next = CTRL_CLEAR_GO;
      end
      CTRL_CLEAR_GO: begin
        ctrl_state_next = CTRL_CLEAR_WAIT;
      end
      CTRL_CLEAR_WAIT: begin
        if (!clear_busy) begin
          ctrl_state_next = CTRL_RUN;
        end
      end
      CTRL_RUN: begin
        if (bist_pending) begin
          ctrl_state_next = CTRL_DRAIN;
        end
      end
      CTRL_DRAIN: begin
        // open must have been low for two cycles, or a beat may still land
        if (all_empty && !open && !open_last) begin
          ctrl_state_next = CTRL_BIST_ARM;
        end
      end
      CTRL_BIST_ARM: begin
        ctrl_state_next = CTRL_BIST_GO;
      end
      CTRL_BIST_GO: begin
        if (bist_running) begin
          ctrl_state_next = CTRL_BIST_RUN;
        end
      end
      CTRL_BIST_RUN: begin
        if (!bist_running) begin
          ctrl_state_next = CTRL_BIST_TAIL;
        end
      end
      default: begin
        ctrl_state_next = CTRL_CLEAR_ARM;
      end
    endcase
  end

  assign open_next = (ctrl_state_next == CTRL_RUN) & ~bist_pending & (state_at(slot_state_roles, fill_slot_next) == SLOT_EMPTY) & ~pair_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        slot_state[s] <= SLOT_EMPTY;
      end
      for (int r = 0; r < 3; r++) begin
        role_state[r] <= ROLE_IDLE;
        role_slot[r] <= '0;
      end
      ctrl_state <= CTRL_CLEAR_ARM;
      fill_slot <= '0;
      fill_act <= 1'b0;
      open <= 1'b0;
      open_last <= 1'b0;
      sequence_count <= '0;
      hist_sel <= 1'b0;
      corr_start <= 1'b0;
      hist_start <= 1'b0;
      out_start <= 1'b0;
      init_clear <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        slot_state[s] <= slot_state_next[s];
      end
      for (int r = 0; r < 3; r++) begin
        role_state[r] <= role_state_next[r];
        role_slot[r] <= role_slot_next[r];
      end
      ctrl_state <= ctrl_state_next;
      fill_slot <= fill_slot_next;
      fill_act <= ~pair_filled & (fill_act | pair_start);
      open <= open_next;
      open_last <= open;
      if (pair_filled) begin
        sequence_count <= sequence_count + 7'd1;
      end
      if (ctrl_state == CTRL_BIST_TAIL) begin
        hist_sel <= 1'b0;
      end else if (role_finish[HIST]) begin
        hist_sel <= ~hist_sel;
      end
      corr_start <= role_state[CORR] == ROLE_ARM;
      hist_start <= role_state[HIST] == ROLE_ARM;
      out_start <= role_state[OUT] == ROLE_ARM;
      init_clear <= ctrl_state == CTRL_CLEAR_ARM;
      bist_go <= ctrl_state_next == CTRL_BIST_GO;
    end
  end

  // settings and results, qualified by the slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (pair_filled && (fill_slot == 2'(s))) begin
        slot_info[s].sequence_number <= sequence_count;
        slot_info[s].framing <= pair_framing;
      end
      if ((role_state_next[CORR] == ROLE_ARM) && (role_slot[CORR] == 2'(s))) begin
        slot_info[s].mode <= mode;
        slot_info[s].first <= first;
        slot_info[s].last <= last;
      end
      if (role_finish[CORR] && (role_slot[CORR] == 2'(s))) begin
        slot_info[s].shift <= corr_shift;
        slot_info[s].lag_edge <= corr_lag_edge;
        slot_info[s].no_peak <= corr_no_peak;
      end
      if (role_finish[HIST] && (role_slot[HIST] == 2'(s))) begin
        slot_info[s].bin <= hist_bin;
      end
    end
  end

  // coarse clock-gate enables, one cycle ahead of use
  logic mem_busy_next;
  logic bist_busy_next;
  logic clear_busy_next;

  always_comb begin
    mem_busy_next = pair_start;
    for (int s = 0; s < 3; s++) begin
      mem_busy_next = mem_busy_next | (slot_state_roles[s] != SLOT_EMPTY);
    end
  end

  assign bist_busy_next = (ctrl_state_next == CTRL_BIST_ARM) | (ctrl_state_next == CTRL_BIST_GO) | (ctrl_state_next == CTRL_BIST_RUN) | (ctrl_state_next == CTRL_BIST_TAIL);
  assign clear_busy_next = (ctrl_state_next == CTRL_CLEAR_ARM) | (ctrl_state_next == CTRL_CLEAR_GO) | (ctrl_state_next == CTRL_CLEAR_WAIT);

  // open in reset: a two-state simulator sees no edge on a reset that starts
  // low, so a unit behind a closed gate would keep its initial values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_gate_en <= 1'b1;
      corr_gate_en <= 1'b1;
      hist_gate_en <= 1'b1;
      out_gate_en <= 1'b1;
    end else begin
      mem_gate_en <= mem_busy_next | bist_busy_next;
      corr_gate_en <= role_state_next[CORR] != ROLE_IDLE;
      hist_gate_en <= (role_state_next[HIST] != ROLE_IDLE) | bist_busy_next | clear_busy_next;
      out_gate_en <= role_state_next[OUT] != ROLE_IDLE;
    end
  end

  // role outputs
  assign corr_act = (role_state[CORR] == ROLE_ARM) | (role_state[CORR] == ROLE_RUN);
  assign hist_act = (role_state[HIST] == ROLE_ARM) | (role_state[HIST] == ROLE_RUN);
  assign out_act = (role_state[OUT] == ROLE_ARM) | (role_state[OUT] == ROLE_RUN);
  assign corr_slot = role_slot[CORR];
  assign hist_slot = role_slot[HIST];
  assign out_slot = role_slot[OUT];

  assign corr_info = info_at(slot_info, corr_slot);
  assign hist_info = info_at(slot_info, hist_slot);
  assign out_info = info_at(slot_info, out_slot);

  // role parameters, loaded in ARM and held until the next ARM, so that the
  // units see flop outputs rather than the slot multiplexers
  always_ff @(posedge clk) begin
    if (role_state[CORR] == ROLE_ARM) begin
      corr_first <= corr_info.first;
      corr_last <= corr_info.last;
    end
    if (role_state[HIST] == ROLE_ARM) begin
      hist_shift <= hist_info.mode[0] ? hist_info.shift : '0;
      hist_first <= hist_info.first;
      hist_last <= hist_info.last;
    end
    if (role_state[OUT] == ROLE_ARM) begin
      out_shift <= out_info.mode[0] ? out_info.shift : '0;
      out_rotate <= out_info.mode[1];
      out_bin <= out_info.bin;
      out_record <= {out_info.sequence_number, out_info.framing, out_info.no_peak, out_info.lag_edge, out_info.mode, out_info.bin, out_info.shift};
    end
  end

  assign in_flight = ~all_empty;

endmodule
