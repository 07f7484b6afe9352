rtl/top/sample_pipe.v
tests/units/sample_pipe_tb.sv
