module store #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic [LANES-1:0]    lane_active,
  input  logic [LANES-1:0]    lane_req,
  input  logic [LANES-1:0]    lane_we,
  input  logic [3*LANES-1:0]  lane_bank,
  input  logic [7*LANES-1:0]  lane_addr,
  input  logic [64*LANES-1:0] lane_wdata,
  output logic [64*LANES-1:0] lane_rdata,

  input  logic                pn_req,
  input  logic [2:0]          pn_bank,
  input  logic [6:0]          pn_addr,
  output logic                pn_gnt,
  output logic                pn_rvalid,
  output logic [63:0]         pn_rdata,

  input  logic                ld_req,
  input  logic [2:0]          ld_bank,
  input  logic [6:0]          ld_addr,
  input  logic [63:0]         ld_wdata,
  output logic                ld_gnt
);

  localparam int BANKS = 8;

  // lane decode, accepted only while the lane is active
  logic [BANKS-1:0] lane_hit [LANES];
  logic [BANKS-1:0] lane_busy;

  always_comb begin
    lane_busy = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_hit[l][b] = lane_active[l] && lane_req[l] && lane_bank[3*l +: 3] == 3'(b);
      end
      lane_busy = lane_busy | lane_hit[l];
    end
  end

  // pencil before loader, both only in cycles that no lane uses the bank
  assign pn_gnt = pn_req && !lane_busy[pn_bank];
  assign ld_gnt = ld_req && !lane_busy[ld_bank] && !(pn_gnt && pn_bank == ld_bank);

  // bank ports
  logic        bank_ce [BANKS];
  logic        bank_we [BANKS];
  logic [6:0]  bank_addr [BANKS];
  logic [63:0] bank_wd [BANKS];
  logic [63:0] bank_rd [BANKS];

  logic [BANKS-1:0] pencil_here;
  logic [BANKS-1:0] loader_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pencil_here[b] = pn_gnt && pn_bank == 3'(b);
      loader_here[b] = ld_gnt && ld_bank == 3'(b);
      bank_ce[b] = lane_busy[b] || pencil_here[b] || loader_here[b];
      bank_we[b] = loader_here[b];
      bank_addr[b] = (pencil_here[b] ? pn_addr : 7'd0) | (loader_here[b] ? ld_addr : 7'd0);
      bank_wd[b] = loader_here[b] ? ld_wdata : 64'd0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_hit[l][b]) begin
          bank_we[b] = bank_we[b] | lane_we[l];
          bank_addr[b] = bank_addr[b] | lane_addr[7*l +: 7];
          bank_wd[b] = bank_wd[b] | (lane_we[l] ? lane_wdata[64*l +: 64] : 64'd0);
        end
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < BANKS; g++) begin : gen_bank
      fakeram7_128x64 u_ram (
        .clk     (clk),
        .ce_in   (bank_ce[g]),
        .we_in   (bank_we[g]),
        .addr_in (bank_addr[g]),
        .wd_in   (bank_wd[g]),
        .rd_out  (bank_rd[g])
      );
    end
  endgenerate

  // read select, the bank registered one-hot in the read cycle so that each port is an AND-OR of the eight banks
  logic [BANKS-1:0] lane_select [LANES];
  logic [BANKS-1:0] pn_select;
  logic       pn_pending;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] <= BANKS'(1) << lane_bank[3*l +: 3];
    end
    pn_select <= BANKS'(1) << pn_bank;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rdata[64*l +: 64] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_rdata[64*l +: 64] = lane_rdata[64*l +: 64] | (lane_select[l][b] ? bank_rd[b] : 64'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pn_pending <= 1'b0;
      pn_rvalid <= 1'b0;
    end else begin
      pn_pending <= pn_gnt;
      pn_rvalid <= pn_pending;
    end
  end

  logic [63:0] pn_word;

  always_comb begin
    pn_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      pn_word = pn_word | (pn_select[b] ? bank_rd[b] : 64'd0);
    end
  end

  logic pn_clock;
  logic pn_enable;

  assign pn_enable = rst || pn_pending;

  clock_gate u_pn_gate (
    .clk     (clk),
    .en      (pn_enable),
    .test_en (test_en),
    .gclk    (pn_clock)
  );

  always_ff @(posedge pn_clock) begin
    pn_rdata <= pn_word;
  end

`ifndef SYNTHESIS
  localparam int WRITE_LIMIT = 12;

  logic       read_seen [BANKS][1:WRITE_LIMIT];
  logic [6:0] read_addr_seen [BANKS][1:WRITE_LIMIT];
  int         askers [BANKS];
  logic       matched [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      askers[b] = (pencil_here[b] ? 1 : 0) + (loader_here[b] ? 1 : 0);
      for (int l = 0; l < LANES; l++) begin
        askers[b] += lane_hit[l][b] ? 1 : 0;
      end
      matched[b] = 1'b0;
      for (int k = 1; k <= WRITE_LIMIT; k++) begin
        matched[b] = matched[b] | (read_seen[b][k] && read_addr_seen[b][k] == bank_addr[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_seen[b][1] <= rst ? 1'b0 : lane_busy[b] && !bank_we[b];
      read_addr_seen[b][1] <= bank_addr[b];
      for (int k = 2; k <= WRITE_LIMIT; k++) begin
        read_seen[b][k] <= rst ? 1'b0 : read_seen[b][k-1];
        read_addr_seen[b][k] <= read_addr_seen[b][k-1];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      assert (pn_enable) else $error("store clock gate closed during reset");
    end else if (!$isunknown(rst)) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (askers[b] <= 1) else $error("R9: bank %0d asked %0d times in one cycle", b, askers[b]);
        if (lane_busy[b] && bank_we[b]) begin
          assert (matched[b]) else $error("R1: bank %0d address %0d written without a read in the last %0d cycles", b, bank_addr[b], WRITE_LIMIT);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        assert (!lane_req[l] || lane_active[l]) else $error("lane %0d requests a bank while inactive", l);
      end
    end
  end
`endif

endmodule
