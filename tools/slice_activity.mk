# Slice activity runs in Poppy (mk/slice_activity.mk): the options that only Poppy has, to hold a
# run to SLICE_ACTIVITY_THREADS threads and keep its build in the run's own folder

# $(call slice_activity_sim_options,CACHE_FOLDER)
slice_activity_sim_options = --threads $(SLICE_ACTIVITY_THREADS) --build-threads $(SLICE_ACTIVITY_THREADS) --cache $(1)
