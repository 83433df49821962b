# Top level B0, scan shift

set sdc_mode shift
source [file join [file dirname [info script]] emc_top.sdc]
