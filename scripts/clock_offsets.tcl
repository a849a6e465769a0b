# SCHEDULED OFFSETS
# Planned offset in ps and each sink pin with the pattern of the flops that
# it is measured against. A group that is not yet planned stays out of this
# list, so its sinks count as ordinary sinks in the skew check.
set offset_plan {
    q_read {
        planned -100
        sinks {
            u_ch0.u_queue.u_rf.u_macro/rclk u_ch0.*
            u_ch1.u_queue.u_rf.u_macro/rclk u_ch1.*
        }
    }
}
set offset_limit 120.0
set offset_tolerance 15.0

# Instance of every planned sink pin, with its group.
proc offset_instances {} {
    set found {}
    dict for {group plan} $::offset_plan {
        foreach {pin reference} [dict get $plan sinks] { dict set found [file dirname $pin] $group }
    }
    return $found
}
