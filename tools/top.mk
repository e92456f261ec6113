# the partition stays an instance of its abstract
TOP_SYNTH_SOURCES = $(addprefix -blackbox ,$(TOP_BLOCKS)) $(TOP_FILES)

# openroad fills its heat maps only with its window open, offscreen here
run_window = env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 4
