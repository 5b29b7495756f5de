rtl/srx_pkg.sv
rtl/cic_decimator.sv
rtl/adc_frontend.sv
tests/units/adc_frontend/tb_adc_frontend.sv
