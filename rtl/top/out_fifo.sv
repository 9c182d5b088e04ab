// ============================================================================
// out_fifo.sv: 512 x 64 upload FIFO on two SRAM banks
// ============================================================================

module out_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  output logic             in_ready,
  input  logic             tail_valid,
  input  logic [63:0]      tail_data,
  output logic             tail_taken,
  output logic [63:0]      up_tdata,
  output logic             up_tvalid,
  output logic             up_tlast,
  input  logic             up_tready,
  input  logic             bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [1:0][63:0] bist_rdata
);

  localparam int STAGES = 4;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // wr_ptr counts accepted beats, commit_ptr beats written to a bank and
  // rd_ptr beats read out. Bit 0 selects the bank.
  logic [9:0] wr_ptr;
  logic [9:0] commit_ptr;
  logic [9:0] rd_ptr;
  logic [9:0] used;
  logic [9:0] stored;

  assign used = wr_ptr - rd_ptr;
  assign stored = commit_ptr - rd_ptr;

  // ==========================================================================
  // Bank access
  // ==========================================================================

  logic        held_valid;
  logic [63:0] held_data;
  logic [8:0]  held_addr;
  logic        accept;
  logic        rd_issue;
  logic        clash;
  logic        direct_write;
  logic        held_write;
  logic [2:0]  queue_count;
  logic        read_1;
  logic        read_2;
  logic        bank_1;
  logic        bank_2;
  logic [2:0]  queue_claim;

  assign in_ready = !held_valid && (used != 10'd512);
  assign accept = in_valid && in_ready;
  assign queue_claim = queue_count + 3'(read_1) + 3'(read_2);
  assign rd_issue = !bist_en && (stored != 10'd0) && (queue_claim < 3'(STAGES));

  // A read and a write on one bank: the read goes first and the write is
  // held for a cycle. The next read is on the other bank, so it never waits twice.
  assign clash = accept && rd_issue && (wr_ptr[0] == rd_ptr[0]);
  assign direct_write = accept && !clash;
  assign held_write = held_valid && !(rd_issue && (held_addr[0] == rd_ptr[0]));

  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [1:0][63:0] bank_rdata;

  assign bank_wdata = held_valid ? held_data : in_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = rd_issue && (rd_ptr[0] == 1'(b));
      bank_write[b] = (direct_write && (wr_ptr[0] == 1'(b))) || (held_write && (held_addr[0] == 1'(b)));
      if (bank_read[b]) begin
        bank_addr[b] = rd_ptr[8:1];
      end else if (held_valid) begin
        bank_addr[b] = held_addr[8:1];
      end else begin
        bank_addr[b] = wr_ptr[8:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      commit_ptr <= '0;
      rd_ptr <= '0;
      held_valid <= 1'b0;
      held_addr <= '0;
    end else begin
      if (accept) begin
        wr_ptr <= wr_ptr + 10'd1;
      end
      if (direct_write || held_write) begin
        commit_ptr <= commit_ptr + 10'd1;
      end
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 10'd1;
      end
      if (clash) begin
        held_valid <= 1'b1;
        held_addr <= wr_ptr[8:0];
      end else if (held_write) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clash) begin
      held_data <= in_data;
    end
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Registered at the macro pins with nothing between, because the macro's
  // clock-to-output takes most of the cycle at the slow corner. The macro
  // holds its output between reads, so these registers load every cycle.
  logic [1:0][63:0] bank_q;

  always_ff @(posedge clk) begin
    bank_q <= bank_rdata;
  end

  assign bist_rdata = bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      bank_1 <= 1'b0;
      bank_2 <= 1'b0;
    end else begin
      read_1 <= rd_issue;
      read_2 <= read_1;
      bank_1 <= rd_ptr[0];
      bank_2 <= bank_1;
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The trailer bypasses the banks and follows once they are empty
  logic [STAGES-1:0][63:0] queue_data;
  logic [STAGES-1:0]       queue_last;
  logic                    out_pop;
  logic                    tail_push;
  logic                    push;
  logic [63:0]             push_data;
  logic [2:0]              push_slot;

  assign out_pop = up_tvalid && up_tready;
  assign tail_push = tail_valid && (used == 10'd0) && !read_1 && !read_2 && (queue_count < 3'(STAGES));
  assign tail_taken = tail_push;
  assign push = read_2 || tail_push;
  assign push_data = read_2 ? bank_q[bank_2] : tail_data;
  assign push_slot = queue_count - 3'(out_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (push && (push_slot == 3'(i))) begin
        queue_data[i] <= push_data;
      end else if (out_pop && (i < STAGES - 1)) begin
        queue_data[i] <= queue_data[(i + 1) % STAGES];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_last <= '0;
      queue_count <= '0;
      up_tvalid <= 1'b0;
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        if (push && (push_slot == 3'(i))) begin
          queue_last[i] <= tail_push;
        end else if (out_pop && (i < STAGES - 1)) begin
          queue_last[i] <= queue_last[(i + 1) % STAGES];
        end else if (out_pop && (i == STAGES - 1)) begin
          queue_last[i] <= 1'b0;
        end
      end
      queue_count <= queue_count + 3'(push) - 3'(out_pop);
      up_tvalid <= (queue_count + 3'(push) - 3'(out_pop)) != 3'd0;
    end
  end

  assign up_tdata = queue_data[0];
  assign up_tlast = queue_last[0];

endmodule
