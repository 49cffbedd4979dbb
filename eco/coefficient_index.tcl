# Coefficient index ECO on the signed-off layout

# The signed-off netlist already selects challenge coefficient (c - t) mod 4, since synthesis filled
# the frozen select's unknown arm with the in-range word. So the ECO adds, removes and moves nothing,
# and writes the signed-off database again as its own. Its sign-off proves that netlist against the
# patched RTL and holds the layout to the signed-off one.
read_db build/sce/final.odb

set block [ord::get_db_block]
puts "Coefficient index ECO: [llength [$block getInsts]] cells and [llength [$block getNets]] nets kept"

write_db build/rtl_eco/final.odb
