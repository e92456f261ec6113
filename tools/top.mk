# the partition stays an instance of its abstract
TOP_SYNTH_SOURCES = $(addprefix -blackbox ,$(TOP_BLOCKS)) $(TOP_FILES)
