module egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic [63:0] px_data,
  input  logic [31:0] px_record,
  input  logic        px_claim,
  output logic        px_room,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic [31:0] out_tuser,
  output logic        out_tlast,
  output logic        done,
  output logic        pair_sent,
  output logic [31:0] sent_record
);

  // Eight entries cover the beats in flight from a read decision to the
  // queue and the credit return, so the stream runs at one beat a cycle.
  localparam int DEPTH = 8;

  logic [63:0] queue [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  used;
  logic [3:0]  free;
  logic [3:0]  free_next;
  logic        out_load;
  logic        pop;
  logic        bypass;
  logic        push;
  logic [8:0]  beat;

  // a beat goes straight to the output register when the queue is empty
  assign out_load = ~out_tvalid | out_tready;
  assign pop = out_load & (used != 4'd0);
  assign bypass = out_load & (used == 4'd0) & px_valid;
  assign push = px_valid & ~bypass;

  // queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= px_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      used <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      used <= used + {3'd0, push} - {3'd0, pop};
    end
  end

  // credits, two entries claimed for each pair read
  assign free_next = free + {3'd0, pop | bypass} - {2'd0, px_claim, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 4'(DEPTH);
      px_room <= 1'b1;
    end else begin
      free <= free_next;
      px_room <= free_next >= 4'd2;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      beat <= 9'd0;
      done <= 1'b0;
    end else begin
      if (out_load) begin
        out_tvalid <= (used != 4'd0) | px_valid;
      end
      if (pop || bypass) begin
        out_tlast <= beat == 9'd511;
        beat <= beat + 9'd1;
      end
      done <= out_tvalid & out_tready & out_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_tdata <= queue[read_ptr];
    end else if (bypass) begin
      out_tdata <= px_data;
    end
  end

  assign out_tuser = px_record;
  assign pair_sent = done;
  assign sent_record = px_record;

endmodule
