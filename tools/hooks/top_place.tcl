# NO CROSSTALK BUFFERS
# laypnr's repair would otherwise buffer every net into or over a partition
# against switching neighbours, which no sign-off limit asks for: 1,100
# buffers at placement and 3,000 more at global route, and overflow in the
# strip. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
