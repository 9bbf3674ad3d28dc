# rrc_directory timing repair after placement

# Size and buffer the setup paths on placement parasitics. The stage 3 loop
# from the header macros through bank arbitration back to the request queues
# fans out to some 60 registers, and repair_design sizes for slew only.
puts "repair: setup paths at placement"
estimate_parasitics -placement
repair_timing -setup -verbose
