module slot_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_act,
  input  logic [1:0]   fill_slot,
  input  logic         corr_act,
  input  logic [1:0]   corr_slot,
  input  logic         hist_act,
  input  logic [1:0]   hist_slot,
  input  logic         out_act,
  input  logic [1:0]   out_slot,

  input  logic         cur_we,
  input  logic [7:0]   cur_waddr,
  input  logic [63:0]  cur_wdata,
  input  logic         ref_we,
  input  logic [7:0]   ref_waddr,
  input  logic [63:0]  ref_wdata,

  input  logic         corr_cur_re,
  input  logic [7:0]   corr_cur_addr,
  input  logic         corr_ref_re,
  input  logic [7:0]   corr_ref_addr,
  output logic [63:0]  corr_cur_rdata,
  output logic [63:0]  corr_ref_rdata,

  input  logic         hist_cur_re,
  input  logic [7:0]   hist_cur_addr,
  input  logic         hist_ref_re,
  input  logic [7:0]   hist_ref_addr,
  output logic [63:0]  hist_cur_rdata,
  output logic [63:0]  hist_ref_rdata,

  input  logic         out_cur_re,
  input  logic [7:0]   out_cur_addr,
  input  logic         out_ref_re,
  input  logic [7:0]   out_ref_addr,
  output logic [63:0]  out_cur_rdata,
  output logic [63:0]  out_ref_rdata,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_din,
  output logic [383:0] bist_dout
);

  // macro 4s + b, with b 0 cur even, 1 cur odd, 2 ref even and 3 ref odd
  logic [11:0]      men;
  logic [11:0]      wen;
  logic [11:0]      ren;
  logic [7:0]       addr [12];
  logic [31:0]      din [12];
  logic [31:0]      dout [12];

  logic [2:0]       fill_own;
  logic [2:0]       corr_own;
  logic [2:0]       hist_own;
  logic [2:0]       out_own;

  // slot ownership by role
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      fill_own[s] = fill_act & (fill_slot == 2'(s));
      corr_own[s] = corr_act & (corr_slot == 2'(s));
      hist_own[s] = hist_act & (hist_slot == 2'(s));
      out_own[s] = out_act & (out_slot == 2'(s));
    end
  end

  // macro pins from the owning role
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 4; b++) begin
        logic       write;
        logic       read;
        logic [7:0] waddr;
        logic [7:0] raddr;
        if (b < 2) begin
          write = fill_own[s] & cur_we;
          waddr = cur_waddr;
          read = (corr_own[s] & corr_cur_re) | (hist_own[s] & hist_cur_re) | (out_own[s] & out_cur_re);
          raddr = ({8{corr_own[s]}} & corr_cur_addr) | ({8{hist_own[s]}} & hist_cur_addr) | ({8{out_own[s]}} & out_cur_addr);
        end else begin
          write = fill_own[s] & ref_we;
          waddr = ref_waddr;
          read = (corr_own[s] & corr_ref_re) | (hist_own[s] & hist_ref_re) | (out_own[s] & out_ref_re);
          raddr = ({8{corr_own[s]}} & corr_ref_addr) | ({8{hist_own[s]}} & hist_ref_addr) | ({8{out_own[s]}} & out_ref_addr);
        end
        men[4*s+b] = write | read;
        wen[4*s+b] = write;
        ren[4*s+b] = read;
        addr[4*s+b] = ({8{fill_own[s]}} & waddr) | raddr;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      din[4*s+0] = cur_wdata[31:0];
      din[4*s+1] = cur_wdata[63:32];
      din[4*s+2] = ref_wdata[31:0];
      din[4*s+3] = ref_wdata[63:32];
    end
  end

  sram_sp u_slot0_cur_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[0]),
    .wen      (wen[0]),
    .ren      (ren[0]),
    .addr     (addr[0]),
    .din      (din[0]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[0])
  );

  sram_sp u_slot0_cur_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[1]),
    .wen      (wen[1]),
    .ren      (ren[1]),
    .addr     (addr[1]),
    .din      (din[1]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[1])
  );

  sram_sp u_slot0_ref_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[2]),
    .wen      (wen[2]),
    .ren      (ren[2]),
    .addr     (addr[2]),
    .din      (din[2]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[2])
  );

  sram_sp u_slot0_ref_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[3]),
    .wen      (wen[3]),
    .ren      (ren[3]),
    .addr     (addr[3]),
    .din      (din[3]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[3])
  );

  sram_sp u_slot1_cur_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[4]),
    .wen      (wen[4]),
    .ren      (ren[4]),
    .addr     (addr[4]),
    .din      (din[4]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[4])
  );

  sram_sp u_slot1_cur_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[5]),
    .wen      (wen[5]),
    .ren      (ren[5]),
    .addr     (addr[5]),
    .din      (din[5]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[5])
  );

  sram_sp u_slot1_ref_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[6]),
    .wen      (wen[6]),
    .ren      (ren[6]),
    .addr     (addr[6]),
    .din      (din[6]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[6])
  );

  sram_sp u_slot1_ref_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[7]),
    .wen      (wen[7]),
    .ren      (ren[7]),
    .addr     (addr[7]),
    .din      (din[7]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[7])
  );

  sram_sp u_slot2_cur_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[8]),
    .wen      (wen[8]),
    .ren      (ren[8]),
    .addr     (addr[8]),
    .din      (din[8]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[8])
  );

  sram_sp u_slot2_cur_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[9]),
    .wen      (wen[9]),
    .ren      (ren[9]),
    .addr     (addr[9]),
    .din      (din[9]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[9])
  );

  sram_sp u_slot2_ref_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[10]),
    .wen      (wen[10]),
    .ren      (ren[10]),
    .addr     (addr[10]),
    .din      (din[10]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[10])
  );

  sram_sp u_slot2_ref_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (men[11]),
    .wen      (wen[11]),
    .ren      (ren[11]),
    .addr     (addr[11]),
    .din      (din[11]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout[11])
  );

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      bist_dout[32*i +: 32] = dout[i];
    end
  end

  // read pipeline, wrapper register in c + 2 and client register in c + 3
  logic [1:0] corr_cur_pending;
  logic [1:0] corr_ref_pending;
  logic [1:0] hist_cur_pending;
  logic [1:0] hist_ref_pending;
  logic [1:0] out_cur_pending;
  logic [1:0] out_ref_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_cur_pending <= '0;
      corr_ref_pending <= '0;
      hist_cur_pending <= '0;
      hist_ref_pending <= '0;
      out_cur_pending <= '0;
      out_ref_pending <= '0;
    end else begin
      corr_cur_pending <= {corr_cur_pending[0], corr_act & corr_cur_re};
      corr_ref_pending <= {corr_ref_pending[0], corr_act & corr_ref_re};
      hist_cur_pending <= {hist_cur_pending[0], hist_act & hist_cur_re};
      hist_ref_pending <= {hist_ref_pending[0], hist_act & hist_ref_re};
      out_cur_pending <= {out_cur_pending[0], out_act & out_cur_re};
      out_ref_pending <= {out_ref_pending[0], out_act & out_ref_re};
    end
  end

  // the role keeps its slot until its done, well after its last read
  function automatic logic [63:0] slot_word(input logic [1:0] slot, input int bank);
    logic [63:0] word;
    word = '0;
    for (int s = 0; s < 3; s++) begin
      if (slot == 2'(s)) begin
        word = {dout[4*s+bank+1], dout[4*s+bank]};
      end
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (corr_cur_pending[1]) begin
      corr_cur_rdata <= slot_word(corr_slot, 0);
    end
    if (corr_ref_pending[1]) begin
      corr_ref_rdata <= slot_word(corr_slot, 2);
    end
    if (hist_cur_pending[1]) begin
      hist_cur_rdata <= slot_word(hist_slot, 0);
    end
    if (hist_ref_pending[1]) begin
      hist_ref_rdata <= slot_word(hist_slot, 2);
    end
    if (out_cur_pending[1]) begin
      out_cur_rdata <= slot_word(out_slot, 0);
    end
    if (out_ref_pending[1]) begin
      out_ref_rdata <= slot_word(out_slot, 2);
    end
  end

endmodule
