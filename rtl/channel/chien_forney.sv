// Error search and correction

module chien_forney
  import gf1024_pkg::*;
#(
  parameter int META = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            grp_valid,
  input  logic [49:0]     grp_data,
  input  logic            grp_first,
  input  logic            grp_last,
  input  logic [159:0]    grp_lambda,
  input  logic [149:0]    grp_omega,
  input  logic [4:0]      grp_degree,
  input  logic            grp_fail,
  input  logic [META-1:0] grp_meta,
  output logic            corr_valid,
  output logic [49:0]     corr_data,
  output logic            corr_first,
  output logic            corr_last,
  output logic            corr_fail,
  output logic [4:0]      corr_errors,
  output logic [META-1:0] corr_meta
);

  localparam int LATENCY = 7;
  localparam int LANES = 5;
  localparam int TERMS = 16;
  localparam int OMEGA_TERMS = 15;
  localparam int PARITY_STEPS = 6;
  // c(0) sits at X^-1 = alpha^(0 - 543) and c(515) at alpha^(515 - 543)
  localparam int PAYLOAD_START = 480;
  localparam int PARITY_START = 995;

  // Input stage and evaluator terms
  logic            s1_valid;
  logic [49:0]     s1_data;
  logic            s1_first;
  logic            s1_last;
  logic [META-1:0] s1_meta;
  logic [4:0]      key_degree;
  logic            key_fail;
  gf_t             lambda_term [TERMS];
  gf_t             omega_term [OMEGA_TERMS];
  gf_t             parity_term [TERMS];
  logic [2:0]      parity_step;
  logic            parity_running;

  assign parity_running = (parity_step < 3'(PARITY_STEPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      parity_step <= 3'(PARITY_STEPS);
    end else begin
      s1_valid <= grp_valid;
      if (grp_valid && grp_first) begin
        parity_step <= '0;
      end else if (parity_running) begin
        parity_step <= parity_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= grp_data;
    s1_first <= grp_first;
    s1_last <= grp_last;
    s1_meta <= grp_meta;
    if (grp_valid && grp_first) begin
      key_degree <= grp_degree;
      key_fail <= grp_fail;
    end
  end

  for (genvar m = 0; m < TERMS; m++) begin : g_lambda_term
    localparam gf_t START = gf_pow(PAYLOAD_START * m);
    localparam gf_t PARITY = gf_pow(PARITY_START * m);
    localparam gf_t STEP = gf_pow(LANES * m);

    always_ff @(posedge clk) begin
      if (grp_valid && grp_first) begin
        lambda_term[m] <= gf_mul(grp_lambda[10*m +: 10], START);
      end else if (grp_valid) begin
        lambda_term[m] <= gf_mul(lambda_term[m], STEP);
      end
    end

    always_ff @(posedge clk) begin
      if (grp_valid && grp_first) begin
        parity_term[m] <= gf_mul(grp_lambda[10*m +: 10], PARITY);
      end else if (parity_running) begin
        parity_term[m] <= gf_mul(parity_term[m], STEP);
      end
    end
  end

  for (genvar m = 0; m < OMEGA_TERMS; m++) begin : g_omega_term
    localparam gf_t START = gf_pow(PAYLOAD_START * m);
    localparam gf_t STEP = gf_pow(LANES * m);

    always_ff @(posedge clk) begin
      if (grp_valid && grp_first) begin
        omega_term[m] <= gf_mul(grp_omega[10*m +: 10], START);
      end else if (grp_valid) begin
        omega_term[m] <= gf_mul(omega_term[m], STEP);
      end
    end
  end

  // Evaluate five positions, as in sections 5.3.3 and 5.3.4 of "Implementação
  // em VHDL de uma Arquitetura Paralela de um Código de Reed-Solomon Aplicado
  // a Redes OTN"
  logic [LANES-1:0] lane_root;
  gf_t              lane_odd [LANES];
  gf_t              lane_omega [LANES];
  logic [LANES-1:0] parity_root;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    gf_t even_sum;
    gf_t odd_sum;
    gf_t omega_sum;
    gf_t parity_sum;
    gf_t lambda_at [TERMS];
    gf_t parity_at [TERMS];
    gf_t omega_at [OMEGA_TERMS];

    for (genvar m = 0; m < TERMS; m++) begin : g_term
      localparam gf_t OFFSET = gf_pow(m * k);
      assign lambda_at[m] = gf_mul(lambda_term[m], OFFSET);
      assign parity_at[m] = gf_mul(parity_term[m], OFFSET);
      if (m < OMEGA_TERMS) begin : g_omega
        assign omega_at[m] = gf_mul(omega_term[m], OFFSET);
      end
    end

    always_comb begin
      even_sum = '0;
      odd_sum = '0;
      omega_sum = '0;
      parity_sum = '0;
      for (int m = 0; m < TERMS; m++) begin
        if (m % 2 == 0) begin
          even_sum = even_sum ^ lambda_at[m];
        end else begin
          odd_sum = odd_sum ^ lambda_at[m];
        end
        parity_sum = parity_sum ^ parity_at[m];
      end
      for (int m = 0; m < OMEGA_TERMS; m++) begin
        omega_sum = omega_sum ^ omega_at[m];
      end
    end

    assign lane_root[k] = ((even_sum ^ odd_sum) == '0);
    assign lane_odd[k] = odd_sum;
    assign lane_omega[k] = lane_root[k] ? omega_sum : '0;

    // Position 544 does not exist
    if (k == LANES - 1) begin : g_edge
      assign parity_root[k] = (parity_sum == '0) && (parity_step != 3'(PARITY_STEPS - 1));
    end else begin : g_inner
      assign parity_root[k] = (parity_sum == '0);
    end
  end

  // Count the parity roots
  logic [LANES-1:0] parity_flags;
  logic             parity_flags_valid;
  logic             parity_flags_last;
  logic [4:0]       parity_count;
  logic [4:0]       parity_total;
  logic [2:0]       parity_flag_sum;

  always_comb begin
    parity_flag_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      parity_flag_sum = parity_flag_sum + 3'(parity_flags[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_flags_valid <= 1'b0;
      parity_flags_last <= 1'b0;
      parity_count <= '0;
      parity_total <= '0;
    end else begin
      parity_flags_valid <= parity_running && !(grp_valid && grp_first);
      parity_flags_last <= (parity_step == 3'(PARITY_STEPS - 1));
      if (grp_valid && grp_first) begin
        parity_count <= '0;
      end else if (parity_flags_valid) begin
        parity_count <= parity_count + 5'(parity_flag_sum);
      end
      if (parity_flags_valid && parity_flags_last) begin
        parity_total <= parity_count + 5'(parity_flag_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    parity_flags <= parity_root;
  end

  // Evaluation stage
  logic            s2_valid;
  logic [49:0]     s2_data;
  logic            s2_first;
  logic            s2_last;
  logic [META-1:0] s2_meta;
  logic [4:0]      s2_degree;
  logic            s2_fail;
  logic [LANES-1:0] s2_root;
  gf_t             s2_odd [LANES];
  gf_t             s2_omega [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_meta <= s1_meta;
    s2_degree <= key_degree;
    s2_fail <= key_fail;
    s2_root <= lane_root;
    s2_odd <= lane_odd;
    s2_omega <= lane_omega;
  end

  // Count roots and decide
  logic [9:0] payload_count;
  logic [9:0] payload_sum;
  logic [9:0] root_total;
  logic [2:0] lane_root_sum;

  always_comb begin
    lane_root_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_root_sum = lane_root_sum + 3'(s2_root[k]);
    end
  end

  assign payload_sum = (s2_first ? 10'd0 : payload_count) + 10'(lane_root_sum);
  assign root_total = payload_sum + 10'(parity_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_count <= '0;
    end else if (s2_valid) begin
      payload_count <= payload_sum;
    end
  end

  logic s3_fail;
  logic [4:0] s3_errors;

  always_ff @(posedge clk) begin
    if (s2_last) begin
      s3_fail <= s2_fail || (root_total != 10'(s2_degree));
      s3_errors <= (root_total > 10'd31) ? 5'd31 : root_total[4:0];
    end else begin
      s3_fail <= s2_fail;
      s3_errors <= '0;
    end
  end

  // Inversion chain, a^-1 = a^1022
  logic [LATENCY-1:3] stage_valid;
  logic [49:0]        stage_data [LATENCY-1:3];
  logic [LATENCY-1:3] stage_first;
  logic [LATENCY-1:3] stage_last;
  logic [META-1:0]    stage_meta [LATENCY-1:3];
  logic [LATENCY-1:4] stage_fail;
  logic [4:0]         stage_errors [LATENCY-1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:3], s2_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[3] <= s2_data;
    stage_first[3] <= s2_first;
    stage_last[3] <= s2_last;
    stage_meta[3] <= s2_meta;
    stage_fail[4] <= s3_fail;
    stage_errors[4] <= s3_errors;
    for (int s = 4; s < LATENCY; s++) begin
      stage_data[s] <= stage_data[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_last[s] <= stage_last[s-1];
      stage_meta[s] <= stage_meta[s-1];
    end
    for (int s = 5; s < LATENCY; s++) begin
      stage_fail[s] <= stage_fail[s-1];
      stage_errors[s] <= stage_errors[s-1];
    end
  end

  logic [49:0] corrected;

  for (genvar k = 0; k < LANES; k++) begin : g_value
    gf_t base3;
    gf_t base4;
    gf_t base5;
    gf_t power3;
    gf_t power15;
    gf_t power255;
    gf_t power511;
    gf_t omega3;
    gf_t omega4;
    gf_t omega5;
    gf_t omega6;

    always_ff @(posedge clk) begin
      base3 <= s2_odd[k];
      power3 <= gf_mul(gf_sqr(s2_odd[k]), s2_odd[k]);
      omega3 <= s2_omega[k];

      base4 <= base3;
      power15 <= gf_mul(gf_sqr_n(power3, 2), power3);
      omega4 <= omega3;

      base5 <= base4;
      power255 <= gf_mul(gf_sqr_n(power15, 4), power15);
      omega5 <= omega4;

      power511 <= gf_mul(gf_sqr(power255), base5);
      omega6 <= omega5;
    end

    assign corrected[10*k +: 10] = stage_data[LATENCY-1][10*k +: 10] ^ gf_mul(omega6, gf_sqr(power511));
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= stage_valid[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    corr_data <= corrected;
    corr_first <= stage_first[LATENCY-1];
    corr_last <= stage_last[LATENCY-1];
    corr_fail <= stage_fail[LATENCY-1];
    corr_errors <= stage_errors[LATENCY-1];
    corr_meta <= stage_meta[LATENCY-1];
  end

endmodule
