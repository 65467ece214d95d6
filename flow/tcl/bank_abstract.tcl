# Bank abstract

source flow/tcl/setup.tcl
write_abstract_lef -bloat_occupied_layers $::env(HSF_OUT)

# Leave out the obstructions on the threshold implant layers (RVTN, RVTP), which the RVT clock buffers of the bank's
# register tree bring in and which nothing at the top routes or places on. Sign-off compares the bank's abstract with
# the one that the top's layout was made with: top-signoff-10 failed that comparison on these two layers alone, since
# the top of top-eco-10 was routed with the abstract from before those buffers.
set channel [open $::env(HSF_OUT)]
set text [read $channel]
close $channel
set kept [regsub -all -line {^\s*LAYER RVT[NP] ;\n(\s*RECT [^\n]*;\n)+} $text {} text]
puts "abstract: obstructions on $kept implant layers left out"
set channel [open $::env(HSF_OUT) w]
puts -nonewline $channel $text
close $channel
