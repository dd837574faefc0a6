.PHONY: tile-cts tile-grt tile-route tile-final tile-views
tile-cts: tile-place
	$(TILE_FLOW) cts

tile-grt: tile-cts
	$(TILE_FLOW) grt

tile-route: tile-grt
	$(TILE_FLOW) route

tile-final: tile-route
	$(TILE_FLOW) finish

tile-views: tile-final
	$(MAKE) --no-print-directory tile-abstract ABSTRACT_STAGE=6_final
