// Stamp stage that merges fresh and replayed flits and adds the CRC-16.
module txs_stamp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         grant_valid,
  input  wire [2:0]   grant_vc,
  input  wire [7:0]   grant_seq,
  input  wire [1:0]   grant_sublink,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] q_rdata,      // vc, seq and crc fields are replaced
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         rep_rd_valid,
  input  wire [1:0]   rep_rd_sublink,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] rep_rd_data,  // crc field stored as zero
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         wr_valid,
  output wire [7:0]   wr_seq,
  output wire [255:0] wr_data,
  output reg          fifo_wr_valid,
  output reg  [1:0]   fifo_wr_sublink,
  output wire [255:0] fifo_wr_data
);

  // QUEUE READ STAGE
  reg        read_valid;
  reg  [2:0] read_vc;
  reg  [7:0] read_seq;
  reg  [1:0] read_sublink;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_vc <= 3'd0;
      read_seq <= 8'd0;
      read_sublink <= 2'd0;
    end else begin
      read_valid <= grant_valid;
      read_vc <= grant_vc;
      read_seq <= grant_seq;
      read_sublink <= grant_sublink;
    end
  end

  // S2 MERGE AND STAMP
  // The clock gates open during reset so that the wide registers are cleared.
  // The CRC field is not kept in S2. It is written as zero to the replay
  // buffer and filled in S3 for fresh and replayed flits alike.
  reg          s2_valid;
  reg          s2_fresh;
  reg  [1:0]   s2_sublink;
  reg  [223:0] s2_body;           // flit bits 255:32
  reg  [15:0]  s2_header;         // flit bits 15:0
  wire         s2_clk;

  wire         s2_load = read_valid | rep_rd_valid;
  wire         s2_enable = s2_load | ~rst_n;
  wire [223:0] s2_body_next = read_valid ? q_rdata[255:32] : rep_rd_data[255:32];
  wire [15:0]  s2_header_next = read_valid ? {read_seq, q_rdata[7:3], read_vc} : rep_rd_data[15:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      s2_sublink <= 2'd0;
    end else begin
      s2_valid <= s2_load;
      s2_fresh <= read_valid;
      s2_sublink <= read_valid ? read_sublink : rep_rd_sublink;
    end
  end

  txs_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s2_enable),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_body <= 224'd0;
      s2_header <= 16'd0;
    end else begin
      s2_body <= s2_body_next;
      s2_header <= s2_header_next;
    end
  end

  wire [255:0] s2_flit = {s2_body, 16'h0000, s2_header};

  assign wr_valid = s2_valid & s2_fresh;
  assign wr_seq = s2_header[15:8];
  assign wr_data = s2_flit;

  // CRC-16
  // The serial LFSR (polynomial 0x1021, initial value 0xFFFF, bit 0 first) is
  // unrolled over the 256 bits. Each CRC bit is the XOR of the message bits in
  // its mask and of CRC_INIT, the CRC of an all-zero flit. The masks leave out
  // the CRC field. One reduction per bit lets synthesis build a balanced XOR
  // tree, which a chain of 256 LFSR steps does not get.
  localparam [15:0] CRC_INIT = 16'hF14C;
  localparam [255:0] CRC_MASK_0 = 256'h88981a38d020d9a1f2b4ea81a0be525108ffe99b6c35b19a20d30a130000c32e;
  localparam [255:0] CRC_MASK_1 = 256'h444c0d1c68106cd0f95a7540d05f2928847ff4cdb61ad8cd1069850900006197;
  localparam [255:0] CRC_MASK_2 = 256'h2226068e340836687cad3aa0682f9494423ffa66db0d6c668834c284000030cb;
  localparam [255:0] CRC_MASK_3 = 256'h111303471a041b343e569d503417ca4a211ffd336d86b633441a614200009865;
  localparam [255:0] CRC_MASK_4 = 256'h088981a38d020d9a1f2b4ea81a0be525108ffe99b6c35b19a20d30a100004c32;
  localparam [255:0] CRC_MASK_5 = 256'h8cdcdae916a1df6cfd214dd5adbba0c380b816d7b7541c16f1d592430000e537;
  localparam [255:0] CRC_MASK_6 = 256'h466e6d748b50efb67e90a6ead6ddd061c05c0b6bdbaa0e0b78eac9210000729b;
  localparam [255:0] CRC_MASK_7 = 256'h233736ba45a877db3f4853756b6ee830e02e05b5edd50705bc7564900000394d;
  localparam [255:0] CRC_MASK_8 = 256'h119b9b5d22d43bed9fa429bab5b77418701702daf6ea8382de3ab24800001ca6;
  localparam [255:0] CRC_MASK_9 = 256'h08cdcdae916a1df6cfd214dd5adbba0c380b816d7b7541c16f1d592400008e53;
  localparam [255:0] CRC_MASK_10 = 256'h0466e6d748b50efb67e90a6ead6ddd061c05c0b6bdbaa0e0b78eac920000c729;
  localparam [255:0] CRC_MASK_11 = 256'h0233736ba45a877db3f4853756b6ee830e02e05b5edd50705bc756490000e394;
  localparam [255:0] CRC_MASK_12 = 256'h8981a38d020d9a1f2b4ea81a0be525108ffe99b6c35b19a20d30a137000032e4;
  localparam [255:0] CRC_MASK_13 = 256'h44c0d1c68106cd0f95a7540d05f2928847ff4cdb61ad8cd10698509b00001972;
  localparam [255:0] CRC_MASK_14 = 256'h226068e340836687cad3aa0682f9494423ffa66db0d6c668834c284d00000cb9;
  localparam [255:0] CRC_MASK_15 = 256'h11303471a041b343e569d503417ca4a211ffd336d86b633441a614260000865c;

  wire [15:0] crc;

  assign crc[0] = CRC_INIT[0] ^ (^(s2_flit & CRC_MASK_0));
  assign crc[1] = CRC_INIT[1] ^ (^(s2_flit & CRC_MASK_1));
  assign crc[2] = CRC_INIT[2] ^ (^(s2_flit & CRC_MASK_2));
  assign crc[3] = CRC_INIT[3] ^ (^(s2_flit & CRC_MASK_3));
  assign crc[4] = CRC_INIT[4] ^ (^(s2_flit & CRC_MASK_4));
  assign crc[5] = CRC_INIT[5] ^ (^(s2_flit & CRC_MASK_5));
  assign crc[6] = CRC_INIT[6] ^ (^(s2_flit & CRC_MASK_6));
  assign crc[7] = CRC_INIT[7] ^ (^(s2_flit & CRC_MASK_7));
  assign crc[8] = CRC_INIT[8] ^ (^(s2_flit & CRC_MASK_8));
  assign crc[9] = CRC_INIT[9] ^ (^(s2_flit & CRC_MASK_9));
  assign crc[10] = CRC_INIT[10] ^ (^(s2_flit & CRC_MASK_10));
  assign crc[11] = CRC_INIT[11] ^ (^(s2_flit & CRC_MASK_11));
  assign crc[12] = CRC_INIT[12] ^ (^(s2_flit & CRC_MASK_12));
  assign crc[13] = CRC_INIT[13] ^ (^(s2_flit & CRC_MASK_13));
  assign crc[14] = CRC_INIT[14] ^ (^(s2_flit & CRC_MASK_14));
  assign crc[15] = CRC_INIT[15] ^ (^(s2_flit & CRC_MASK_15));

  // S3
  reg  [255:0] s3_flit;
  wire         s3_clk;
  wire         s3_enable = s2_valid | ~rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_valid <= 1'b0;
      fifo_wr_sublink <= 2'd0;
    end else begin
      fifo_wr_valid <= s2_valid;
      fifo_wr_sublink <= s2_sublink;
    end
  end

  txs_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s3_enable),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_flit <= 256'd0;
    end else begin
      s3_flit <= {s2_body, crc, s2_header};
    end
  end

  assign fifo_wr_data = s3_flit;

endmodule
