tests/models/sg13g2_slgcp_1.v
rtl/clock_gate.sv
rtl/srx_pkg.sv
rtl/matched_filter.sv
rtl/agc.sv
rtl/timing_recovery.sv
rtl/costas_loop.sv
rtl/snr_estimator.sv
rtl/demodulator.sv
tests/units/demodulator/tb_demodulator.sv
