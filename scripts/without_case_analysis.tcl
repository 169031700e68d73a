# Constraints read without their case analysis

# The committed files pick each clock's reference register while they are
# read. With scan_en held at 1 OpenSTA disables the clock arc (CLK to GCLK)
# of every clock gate, so the registers behind the gates lose their clock
# arrival. They would drop out of the mean, and the shift mode would count
# from another register than sign-off picks, or from one with no arrival at
# all. Case analysis is therefore left out of the session. The plain files
# still hold it, because they are written from the text of the committed ones.
proc read_sdc_without_case_analysis {path} {
  rename ::set_case_analysis ::timer_set_case_analysis
  proc ::set_case_analysis {args} {}
  set status [catch {read_sdc $path} message options]
  rename ::set_case_analysis {}
  rename ::timer_set_case_analysis ::set_case_analysis
  if {$status} {
    return -options $options $message
  }
}
