# Wire parasitics

# Take the platform's layer values for the estimates, then give the cut
# layers back the technology LEF's resistance, as the sign-off's extraction
# takes it. The platform sets each via to a tenth of that.
source $platform/setRC.tcl
dict for {name ohms} $cut_resistance {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
}
