bbc91af42df42462a420862d238e22797f38e69e7e175cc855c69a61e2b0f9de  pdaf_top/5_final.def
3bfad946c6cf5751ce6568a7fb37ff886502869f200970ee6a244bc5118562b3  g1200/pdaf_top/5_final.def
