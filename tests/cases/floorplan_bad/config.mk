# A floorplan that breaks each target once: utilization, a cell in a halo, a macro facing the core edge,
# a link pin on the east edge, a chain that ends on a synchronizer, and no M9 straps.
export PLATFORM = asap7
export SRAM_MASTERS = fakeram7_256x32 fakeregfile_128x64
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 1.08
export WEST_STRIP_WIDTH = 20
export LINK_SLOTS = 4
export VAULT_SLOTS = 16
export PIN_LAYERS_VERTICAL_EDGE = M4 M6
export PIN_LAYERS_HORIZONTAL_EDGE = M5 M7
export PIN_PITCH_TRACKS = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_CHANNEL_WIDTH = 10
export SCAN_MAX_LENGTH = 1200
export SCAN_CLOCK_PORTS = clk_core clk_link clk_reg
export SCAN_ASYNC_PORTS = rst_core_n rst_link_n rst_reg_n
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POWER_LAYERS = M8 M9
