module pqd_issue #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [1:0]  rec_kind,
  input  logic [9:0]  rec_addr,
  input  logic [63:0] rec_data,
  output logic        rec_idle,
  input  logic        tile_credit,
  input  logic        bist_active,
  output logic        issue_record,
  output logic        issue_codebook,
  output logic        issue_layout,
  output logic [9:0]  head_addr,
  output logic [63:0] head_data
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_CODEBOOK = 2'd1;
  localparam logic [1:0] KIND_LAYOUT = 2'd2;

  logic        head_valid_q;
  logic        head_record_q;
  logic        head_codebook_q;
  logic        head_layout_q;
  logic [9:0]  head_addr_q;
  logic [63:0] head_data_q;
  logic        skid_valid_q;
  logic [1:0]  skid_kind_q;
  logic [9:0]  skid_addr_q;
  logic [63:0] skid_data_q;
  logic        ready_q;
  logic        idle_q;
  logic        credit_q;
  logic [4:0]  credit_count_q;
  logic        gap_q;

  logic        accept;
  logic        credit_available;
  logic        issue_allowed;
  logic        pop;
  logic        head_free;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic [1:0]  head_kind_next;

  assign accept = rec_valid & ready_q;
  assign credit_available = |credit_count_q;

  // issue from the head of the buffer
  // With 16 lanes a record occupies S4 and S5 for two cycles, so nothing
  // issues in the cycle after a record and its stage registers stay put.
  assign issue_allowed = head_valid_q & ~bist_active & ~gap_q;
  assign issue_record = issue_allowed & head_record_q & credit_available;
  assign issue_codebook = issue_allowed & head_codebook_q;
  assign issue_layout = issue_allowed & head_layout_q;
  assign pop = issue_allowed & (~head_record_q | credit_available);
  assign head_addr = head_addr_q;
  assign head_data = head_data_q;

  // buffer occupancy
  assign head_free = ~head_valid_q | pop;
  assign head_valid_next = head_free ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid_q & accept) : (skid_valid_q | accept);
  assign head_kind_next = skid_valid_q ? skid_kind_q : rec_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      head_record_q <= 1'b0;
      head_codebook_q <= 1'b0;
      head_layout_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      if (head_free) begin
        head_record_q <= (skid_valid_q | accept) & (head_kind_next == KIND_RECORD);
        head_codebook_q <= (skid_valid_q | accept) & (head_kind_next == KIND_CODEBOOK);
        head_layout_q <= (skid_valid_q | accept) & (head_kind_next == KIND_LAYOUT);
      end
    end
  end

  // buffer words
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_addr_q <= skid_valid_q ? skid_addr_q : rec_addr;
      head_data_q <= skid_valid_q ? skid_data_q : rec_data;
    end
    if (accept) begin
      skid_kind_q <= rec_kind;
      skid_addr_q <= rec_addr;
      skid_data_q <= rec_data;
    end
  end

  // registered ready and idle
  // rst_n is read here as well as through the slice's reset register, so
  // that rec_ready is already low in the first cycle of a reset.
  always_ff @(posedge clk) begin
    ready_q <= rst_n & ~skid_valid_next;
    if (reset) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~head_valid_next & ~(issue_record | issue_codebook | issue_layout);
    end
  end

  assign rec_ready = ready_q;
  assign rec_idle = idle_q;

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      credit_count_q <= 5'd16;
    end else begin
      credit_q <= tile_credit;
      credit_count_q <= credit_count_q + {4'b0000, credit_q} - {4'b0000, issue_record};
    end
  end

  generate
    if (LANES == 16) begin : g_gap
      always_ff @(posedge clk) begin
        if (reset) begin
          gap_q <= 1'b0;
        end else begin
          gap_q <= issue_record;
        end
      end
    end else begin : g_no_gap
      assign gap_q = 1'b0;
    end
  endgenerate

endmodule
