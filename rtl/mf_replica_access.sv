// Replica banks: product pass reads with priority, register accesses in free cycles
module mf_replica_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        replica_rd_en,
  input  logic        replica_rd_bank,
  input  logic [8:0]  replica_rd_addr,
  output logic [63:0] replica_rd_data,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic        access_bank,
  input  logic [8:0]  access_addr,
  input  logic [63:0] access_wdata,
  output logic        access_grant,
  output logic        access_rdata_valid,
  output logic [63:0] access_rdata,
  output logic        replica_hfm_req_en,
  output logic        replica_hfm_req_we,
  output logic [8:0]  replica_hfm_req_addr,
  output logic [63:0] replica_hfm_req_wdata,
  input  logic [63:0] replica_hfm_rd_data,
  output logic        replica_lfm_req_en,
  output logic        replica_lfm_req_we,
  output logic [8:0]  replica_lfm_req_addr,
  output logic [63:0] replica_lfm_req_wdata,
  input  logic [63:0] replica_lfm_rd_data
);

  logic       product_hfm;
  logic       product_lfm;
  logic       access_hfm;
  logic       access_lfm;
  logic [2:0] product_bank_delay;
  logic [2:0] access_read_delay;
  logic [2:0] access_bank_delay;

  // arbitration
  assign product_hfm  = replica_rd_en & ~replica_rd_bank;
  assign product_lfm  = replica_rd_en & replica_rd_bank;
  assign access_grant = access_valid & ~(replica_rd_en & (replica_rd_bank == access_bank));
  assign access_hfm   = access_grant & ~access_bank;
  assign access_lfm   = access_grant & access_bank;

  assign replica_hfm_req_en    = product_hfm | access_hfm;
  assign replica_hfm_req_we    = ~product_hfm & access_we;
  assign replica_hfm_req_addr  = product_hfm ? replica_rd_addr : access_addr;
  assign replica_hfm_req_wdata = access_wdata;

  assign replica_lfm_req_en    = product_lfm | access_lfm;
  assign replica_lfm_req_we    = ~product_lfm & access_we;
  assign replica_lfm_req_addr  = product_lfm ? replica_rd_addr : access_addr;
  assign replica_lfm_req_wdata = access_wdata;

  // read return, three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_bank_delay <= '0;
      access_read_delay  <= '0;
      access_bank_delay  <= '0;
    end else begin
      product_bank_delay <= {product_bank_delay[1:0], replica_rd_bank};
      access_read_delay  <= {access_read_delay[1:0], access_grant & ~access_we};
      access_bank_delay  <= {access_bank_delay[1:0], access_bank};
    end
  end

  assign replica_rd_data    = product_bank_delay[2] ? replica_lfm_rd_data : replica_hfm_rd_data;
  assign access_rdata_valid = access_read_delay[2];
  assign access_rdata       = access_bank_delay[2] ? replica_lfm_rd_data : replica_hfm_rd_data;

endmodule
