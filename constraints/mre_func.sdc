# ---------------------------------------------------------------------------
# mre_func.sdc : functional mode timing constraints
# ---------------------------------------------------------------------------

# --- Clocks ----------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Propagated after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --- Variation -------------------------------------------------------------

# Cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros get a 10% derate because their Liberty has only a
# typical view: their delays, and their setup and hold checks, each in the
# pessimistic direction (the early factor scales the hold check).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_*]

# --- Mode ------------------------------------------------------------------

# Scan enable is low in functional operation. Holding it keeps every scan
# flop on its data input and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# --- Port environment ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# --- clk interfaces --------------------------------------------------------

# Descriptor
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$clk_outside -max 450 $desc_inputs
set_input_delay  {*}$clk_outside -min 0   $desc_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports desc_ready]

# Copy
set copy_outputs [get_ports {copy_valid copy_data*}]
set_input_delay  {*}$clk_outside -max 500 [get_ports copy_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports copy_ready]
set_output_delay {*}$clk_outside -max 500 $copy_outputs
set_output_delay {*}$clk_outside -min 0   $copy_outputs

# Credit return
set credit_inputs [get_ports {crd_valid crd_port* crd_count*}]
set_input_delay  {*}$clk_outside -max 400 $credit_inputs
set_input_delay  {*}$clk_outside -min 0   $credit_inputs

# Metadata feedthrough
set meta_inputs  [get_ports {meta_in_valid meta_in_data*}]
set meta_outputs [get_ports {meta_out_valid meta_out_data*}]
set_input_delay  {*}$clk_outside -max 550 $meta_inputs
set_input_delay  {*}$clk_outside -min 0   $meta_inputs
set_output_delay {*}$clk_outside -max 550 $meta_outputs
set_output_delay {*}$clk_outside -min 0   $meta_outputs

# Core reset
set_input_delay  {*}$clk_outside -max 500 [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0   [get_ports rst_n]

# --- apb_clk interfaces ----------------------------------------------------

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# APB reset
set_input_delay  {*}$apb_outside -max 4000 [get_ports apb_rst_n]
set_input_delay  {*}$apb_outside -min 0    [get_ports apb_rst_n]

# --- Scan ------------------------------------------------------------------

# Enable, timed against clk
set_input_delay  {*}$clk_outside -max 400 [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0   [get_ports scan_en]

# Each scan port is timed against the clock of the register that it meets,
# because the stitching decides whether a chain shifts on clk or on apb_clk.
# The budget is 40% of that clock's period, and ports of unstitched chains are
# timed against clk.
set apb_registers [all_registers -clock apb_clk -cells]
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set chain_pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set chain_pins [get_fanin -to $port -flat -startpoints_only]
    }
    set outside $clk_outside
    set budget  400
    foreach pin $chain_pins {
        if {[$pin instance] in $apb_registers} {
            set outside $apb_outside
            set budget  4000
        }
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$outside -max $budget $port
        set_input_delay  {*}$outside -min 0       $port
    } else {
        set_output_delay {*}$outside -max $budget $port
        set_output_delay {*}$outside -min 0       $port
    }
}

# --- Crossings between clk and apb_clk -------------------------------------

# Table command into clk
set command_pins [get_pins {
    u_apb_regs.request_q/CLK
    u_apb_regs.write_q/CLK
    u_apb_regs.table_q*/CLK
    u_apb_regs.index_q*/CLK
    u_apb_regs.staging*/CLK
}]

# Response and reset status
set apb_capture_pins [get_pins {
    u_apb_regs.read_data*/D
    u_apb_regs.fence_busy_q/D
    u_apb_regs.u_ack_sync.sync_first/D
    u_apb_regs.u_core_reset_sync.sync_first/D
}]

# The clk registers that feed these pins are found by tracing back from them,
# because synthesis can merge an equal register into one of them and rename it.
set clk_registers [all_registers -clock clk -cells]
set response_pins {}
foreach pin [get_fanin -to $apb_capture_pins -flat -startpoints_only] {
    if {[$pin instance] in $clk_registers} {
        lappend response_pins $pin
    }
}

# The command paths are bounded to one clk period, because the request that
# comes with the command spends at least one more in its synchronizer. Their
# hold check is removed because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from $command_pins -to [get_clocks clk]
set_false_path -hold                     -from $command_pins -to [get_clocks clk]

# The acknowledge, read data and reset status paths are bounded to one clk
# period, far inside the apb_clk period that the acknowledge spends in its
# synchronizer. Their hold check is removed because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from $response_pins -to [get_clocks apb_clk]
set_false_path -hold                     -from $response_pins -to [get_clocks apb_clk]
