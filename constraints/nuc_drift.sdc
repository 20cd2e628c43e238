# Synthesis of nuc_drift on its own reads only the clock period here
create_clock -name clk_pix -period 12.36 [get_ports clock]
