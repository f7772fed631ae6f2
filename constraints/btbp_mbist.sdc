# Comrie-BTBP mbist mode

set btbp_mode mbist
source [file join [file dirname [info script]] btbp.sdc]
