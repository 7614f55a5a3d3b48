source [file join [file dirname [info script]] clock_switch.sdc]

# core clock from pll_b
set core_pll pll_b
set core_period 1347
set core_uncertainty 40.5
set axi_uncertainty 81
set idle_gate u_clock_reset.u_gate_a.u_icg

# east and north budgets
set isp_input_delay 539
set isp_output_delay 606
set axi_delay 1347

source [file join [file dirname [info script]] functional.sdc]
