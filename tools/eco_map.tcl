# Spare-type mapping of an ECO cone

# Take the platform, the cone's Verilog, the netlist to write and the spare cells' masters
lassign $argv platform cone out
set masters [lrange $argv 3 end]
puts "eco map: $cone onto [llength $masters] spare masters"

# Read the slow corner of the flavours that the spares use
set kit $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    read_liberty $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# Allow only the spare cells' masters
set_dont_use *
unset_dont_use $masters
set_port_buffer -none
read_rtl -top eco_cone $cone
synthesize
write_netlist $out
report_results
