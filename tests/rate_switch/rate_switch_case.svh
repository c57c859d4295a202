      "rate_switch_c0":  run_rate_matrix(4'b0001, "rate_switch_c0");
      "rate_switch_c1":  run_rate_matrix(4'b0010, "rate_switch_c1");
      "rate_switch_c2":  run_rate_matrix(4'b0100, "rate_switch_c2");
      "rate_switch_c3":  run_rate_matrix(4'b1000, "rate_switch_c3");
      "rate_switch_all": run_rate_matrix(4'b1111, "rate_switch_all");
