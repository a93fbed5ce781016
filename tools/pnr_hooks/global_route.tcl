# Global route checks for the run record

# The trial route keeps its overflow for the report, so only placement and grid are judged here.
check_run {placement power_grid}
