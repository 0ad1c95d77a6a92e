source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

# Extraction rewrites the router's wires, and detailed routing then stops on
# them (DRT-1010), so the routed database is extracted in a session of its
# own that writes no database.
set_thread_count $threads
read_libraries
read_db [setting EXTRACT_INPUT $build_dir/7_route.odb]
set spef [setting EXTRACT_OUTPUT $build_dir/7_route]
extract_corners $spef
puts "EXTRACT [join [lmap corner {slow typ fast} {file tail ${spef}_$corner.spef}] {, }]"
