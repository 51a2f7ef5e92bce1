# Reset race netlist of the top
yosys -import

set rtl $::env(RTL_ROOT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(RACE_NETLIST)

# Read the cells and memories as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# Elaborate the whole top, flattened
set files [lsort [exec find $rtl -name *.v]]
read_slang -j 1 --top hsr_top {*}$files

# Tie scan_mode to 0, the function mode
delete -port hsr_top/scan_mode
connect -set scan_mode 1'b0
opt_clean
opt_expr -mux_bool
opt_clean

write_json $netlist
