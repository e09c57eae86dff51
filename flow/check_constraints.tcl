# UNTIMED ENDPOINTS
# The flow stops on any endpoint, port or clock that the constraints leave untimed.
tee -quiet -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
    puts $setup_messages
    error "check_setup is not clean"
}
