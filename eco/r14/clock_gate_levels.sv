// Clock gate check: levels whose test pins are watched

bind dpd_chain clock_gate_test_pins u_clock_gate_test_pins (.scan_en (scan_en), .test_mode (test_mode));
bind dpd_array clock_gate_test_pins u_clock_gate_test_pins (.scan_en (scan_en), .test_mode (test_mode));
