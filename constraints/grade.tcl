# Speed grades
# The core clock's period in ps at each grade. Every mode's constraints read
# mf_period from here. The specification's grade is 1000 (1.0 GHz); a run
# that sets MF_GRADE to 1100 times the same layout at 1.1 GHz.
set mf_grade_periods {1000 1000 1100 909}
if {[info exists ::env(MF_GRADE)] && $::env(MF_GRADE) ne ""} {
  set mf_grade $::env(MF_GRADE)
} else {
  set mf_grade 1000
}
if {![dict exists $mf_grade_periods $mf_grade]} {
  error "speed grade $mf_grade is not one of [dict keys $mf_grade_periods]"
}
set mf_period [dict get $mf_grade_periods $mf_grade]
