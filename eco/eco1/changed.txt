# Registers whose next state the RTL change alters
u_predistorter.m_axis_dac_tdata[*]
