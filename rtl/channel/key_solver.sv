// Key equation solver

module key_solver
  import gf1024_pkg::*;
#(
  parameter int META = 24
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            synd_valid,
  output logic            synd_ready,
  input  logic [299:0]    synd_data,
  input  logic [META-1:0] synd_meta,
  output logic            key_valid,
  input  logic            key_ready,
  output logic [159:0]    key_lambda,
  output logic [149:0]    key_omega,
  output logic [4:0]      key_degree,
  output logic            key_fail,
  output logic [META-1:0] key_meta
);

  localparam int SYNDROMES = 30;
  localparam int TERMS = 16;
  localparam int OMEGA_TERMS = 15;
  localparam logic [4:0] LAST_STEP = 5'd29;

  // Run the inversionless Berlekamp-Massey iteration (section 5.3.2 of
  // "Implementação em VHDL de uma Arquitetura Paralela de um Código de
  // Reed-Solomon Aplicado a Redes OTN") with the products kept at absolute
  // positions: product = Lambda * S and shifted = x * B * S. Omega is then
  // the low half of product when the iterations end, with no conversion.
  // The next discrepancy is computed a cycle ahead from the same registers.
  gf_t product [SYNDROMES];
  gf_t shifted [SYNDROMES];
  gf_t locator [TERMS];
  gf_t locator_shifted [TERMS];
  gf_t gamma;
  gf_t delta;
  logic signed [6:0] balance;
  logic [4:0] length;
  logic [4:0] step;
  logic [SYNDROMES-1:0] pick;
  logic running;
  logic load;

  assign load = synd_valid && synd_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      key_valid <= 1'b0;
      synd_ready <= 1'b1;
    end else if (load) begin
      running <= 1'b1;
      synd_ready <= 1'b0;
    end else if (running && (step == LAST_STEP)) begin
      running <= 1'b0;
      key_valid <= 1'b1;
    end else if (key_valid && key_ready) begin
      key_valid <= 1'b0;
      synd_ready <= 1'b1;
    end
  end

  // Update decision
  logic swap;
  assign swap = (delta != '0) && (balance >= 0);

  // Next discrepancy
  gf_t product_pick;
  gf_t shifted_pick;

  always_comb begin
    product_pick = '0;
    shifted_pick = '0;
    for (int c = 1; c < SYNDROMES; c++) begin
      product_pick = product_pick | ({10{pick[c]}} & product[c]);
      shifted_pick = shifted_pick | ({10{pick[c]}} & shifted[c]);
    end
  end

  // Scalars
  always_ff @(posedge clk) begin
    if (load) begin
      gamma <= 10'h001;
      delta <= synd_data[9:0];
      balance <= '0;
      length <= '0;
      step <= '0;
      pick <= SYNDROMES'(2);
      key_meta <= synd_meta;
    end else if (running) begin
      delta <= gf_mul(gamma, product_pick) ^ gf_mul(delta, shifted_pick);
      step <= step + 5'd1;
      pick <= pick << 1;
      if (swap) begin
        gamma <= delta;
        balance <= -balance - 7'sd1;
        length <= step + 5'd1 - length;
      end else begin
        balance <= balance + 7'sd1;
      end
    end
  end

  // Product array
  for (genvar c = 0; c < SYNDROMES; c++) begin : g_product
    gf_t shifted_in;
    gf_t product_below;
    gf_t shifted_below;

    if (c == 0) begin : g_low
      assign shifted_in = '0;
      assign product_below = '0;
      assign shifted_below = '0;
    end else begin : g_high
      assign shifted_in = synd_data[10*(c-1) +: 10];
      assign product_below = product[c-1];
      assign shifted_below = shifted[c-1];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        product[c] <= synd_data[10*c +: 10];
        shifted[c] <= shifted_in;
      end else if (running) begin
        product[c] <= gf_mul(gamma, product[c]) ^ gf_mul(delta, shifted[c]);
        if (swap) begin
          shifted[c] <= product_below;
        end else begin
          shifted[c] <= shifted_below;
        end
      end
    end
  end

  // Locator array
  for (genvar c = 0; c < TERMS; c++) begin : g_locator
    gf_t locator_below;
    gf_t shifted_below;

    if (c == 0) begin : g_low
      assign locator_below = '0;
      assign shifted_below = '0;
    end else begin : g_high
      assign locator_below = locator[c-1];
      assign shifted_below = locator_shifted[c-1];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        locator[c] <= (c == 0) ? 10'h001 : 10'h000;
        locator_shifted[c] <= (c == 1) ? 10'h001 : 10'h000;
      end else if (running) begin
        locator[c] <= gf_mul(gamma, locator[c]) ^ gf_mul(delta, locator_shifted[c]);
        if (swap) begin
          locator_shifted[c] <= locator_below;
        end else begin
          locator_shifted[c] <= shifted_below;
        end
      end
    end

    assign key_lambda[10*c +: 10] = locator[c];
  end

  // Results
  for (genvar c = 0; c < OMEGA_TERMS; c++) begin : g_omega
    assign key_omega[10*c +: 10] = product[c];
  end

  assign key_degree = length;
  assign key_fail = (length > 5'd15);

endmodule
