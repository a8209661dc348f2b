yosys -import

set rtl [file normalize $::env(PORT_RTL)]
set kit $::env(PORT_KIT)
set top $::env(PORT_TOP)
set netlist $::env(PORT_NETLIST)
set pdk $::env(PDK_ROOT)

# KIT VIEWS
if {$kit eq "sky130"} {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    set macro_dir $pdk/sky130A/libs.ref/sky130_sram_macros/lib
    set macros [list \
        $macro_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        $macro_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
    # Power-management and probe cells have no plain functional view.
    set dont_use {*lpflow* *probe*}
} elseif {$kit eq "ihp"} {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set macro_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set macros [list \
        $macro_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
        $macro_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
    set dont_use {*sighold* *antenna*}
} else {
    error "PORT_KIT must be sky130 or ihp, not '$kit'"
}

read_liberty -lib $cells
foreach lib $macros {
    read_liberty -lib $lib
}

# SOURCES
set sources [concat \
    [lsort [glob $rtl/common/*.v]] \
    [lsort [glob $rtl/$kit/*.v]] \
    [lsort [glob $rtl/engine/*.v]] \
    [list $rtl/ace_engine.v] \
    [lsort [glob $rtl/top/*.v]] \
    [list $rtl/ace_top.v]]
read_slang --keep-hierarchy -I $rtl --top $top {*}$sources
hierarchy -check -top $top

# HIERARCHY
# The engines stay instances so that their memory and clock-gate paths read
# as in the partitioned IHP build. Everything else is flattened into its level.
if {$top ne "ace_engine"} {
    setattr -mod -set keep_hierarchy 1 ace_engine*
}
synth -top $top -flatten

# MAPPING
set abc_dont_use {}
foreach pattern $dont_use {
    lappend abc_dont_use -dont_use $pattern
}
dfflibmap -liberty $cells {*}$abc_dont_use
abc -liberty $cells {*}$abc_dont_use
opt_clean -purge
setundef -zero
hierarchy -check
stat -liberty $cells

write_verilog -noattr -noexpr $netlist
