# Layout tool settings

# Turn off the repair's buffering against crosstalk where a level asks for
# it. No limit of the project asks for that buffering, and over the top's
# partitions it put a buffer on thousands of nets and filled the channels.
if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}
