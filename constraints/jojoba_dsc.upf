# Power intent of jojoba_dsc

# Design and domains
# The C-scan partition u_cscan runs on VDD_CS, which is switched outside the chip; everything else is always on.
set_design_top jojoba_dsc
create_power_domain PD_TOP -include_scope
create_power_domain PD_CSCAN -elements {u_cscan}

# Supplies
create_supply_port VDD
create_supply_port VDD_CS
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VDD_CS -domain PD_TOP
create_supply_net VSS -domain PD_TOP
connect_supply_net VDD -ports VDD
connect_supply_net VDD_CS -ports VDD_CS
connect_supply_net VSS -ports VSS
create_supply_net VDD_CS -domain PD_CSCAN -reuse
create_supply_net VSS -domain PD_CSCAN -reuse
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CSCAN -primary_power_net VDD_CS -primary_ground_net VSS

# States
# Both supplies are 1.2 V, so no level shifter is needed.
add_port_state VDD -state {ON 1.2}
add_port_state VDD_CS -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst jojoba_pst -supplies {VDD VDD_CS VSS}
add_pst_state cscan_on -pst jojoba_pst -state {ON ON GND}
add_pst_state cscan_off -pst jojoba_pst -state {ON OFF GND}

# Isolation of the partition's outputs
# The clamps already exist in the RTL: u_clamp (cs_clamps) puts one sg13g2_and2_1 (clamp_and) or sg13g2_or2_1
# (clamp_or) on VDD in front of every output of u_cscan, so no tool inserts cells for these strategies. The power
# sequencer u_pwr drives their enables, which close the clamps when low:
#   clamp_en_stream  cs_pwr_good (raw and as pg_sync) and u_regs.cfg_isolate (CS_CTRL.isolate, written by the ring)
#   clamp_en_port    cs_pwr_good (raw and as pg_sync), so the ring can reload the partition while it is isolated
# Both also open when test_mode is high, for scan. The idle flag clamps to 1, the rest to 0.
set_isolation iso_stream -domain PD_CSCAN -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -applies_to outputs -location parent \
  -elements {u_cscan/cso_tvalid u_cscan/cso_tdata u_cscan/cso_tuser u_cscan/cso_overrun}
set_isolation_control iso_stream -domain PD_CSCAN -isolation_signal clamp_en_stream -isolation_sense low
set_isolation iso_port -domain PD_CSCAN -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -applies_to outputs -location parent -elements {u_cscan/cso_reg_ack u_cscan/cso_reg_rdata u_cscan/scan_out}
set_isolation_control iso_port -domain PD_CSCAN -isolation_signal clamp_en_port -isolation_sense low
set_isolation iso_idle -domain PD_CSCAN -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 1 \
  -applies_to outputs -location parent -elements {u_cscan/cso_idle}
set_isolation_control iso_idle -domain PD_CSCAN -isolation_signal clamp_en_port -isolation_sense low
