# Core clock grades

# Period of each grade, with the FFT input and lane output budgets at the
# top's pins, 65% and 45% of it (ps)
set grade_budgets {
  1125 {period 888.8 fft_input 580 lane_output 400}
  1200 {period 833.3 fft_input 542 lane_output 375}
}

# A sign-off mode names its grade. The layout is built for 1.2 GHz, so that
# one layout serves both grades.
if {[info exists ::GRADE]} {
  set ::grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set ::grade $::env(GRADE)
} else {
  set ::grade 1200
}
if {![dict exists $grade_budgets $::grade]} {
  error "constraints: no core clock grade $::grade, the grades are [dict keys $grade_budgets]"
}
set ::core_period [dict get $grade_budgets $::grade period]
set ::fft_input_delay [dict get $grade_budgets $::grade fft_input]
set ::lane_output_delay [dict get $grade_budgets $::grade lane_output]
