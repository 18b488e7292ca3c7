tb/rip_model_pkg.sv
tests/model_selftest.sv
