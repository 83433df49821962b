# Top level B0, functional mode

set sdc_mode func
source [file join [file dirname [info script]] emc_top.sdc]
