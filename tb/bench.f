tb/itacare_tb_pkg.sv
tb/itacare_tb_afe.sv
tb/itacare_tb_receiver.sv
tb/itacare_tb_transmit.sv
tb/itacare_tb.sv
