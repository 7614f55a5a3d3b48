source [file join [file dirname [info script]] clock_switch.sdc]

# core clock from pll_a
set core_pll pll_a
set core_period 947
set core_uncertainty 28.5
set axi_uncertainty 57
set idle_gate u_clock_reset.u_gate_b.u_icg

# east and north budgets
set isp_input_delay 379
set isp_output_delay 426
set axi_delay 947

source [file join [file dirname [info script]] functional.sdc]
