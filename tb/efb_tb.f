+incdir+tb
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/models/icg_cell.sv
tb/efb_tb_pkg.sv
tb/efb_scoreboard.sv
tb/efb_stimulus.sv
tb/efb_quad_driver.sv
tb/efb_rast_sink.sv
tb/efb_axi_slave.sv
tb/efb_ahb_master.sv
tb/efb_tb.sv
