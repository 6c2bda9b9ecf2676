model/shaper_model_pkg.sv
tb/shaper_stimulus_pkg.sv
tb/shaper_tb.sv
