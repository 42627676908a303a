1f9efb1027e7bd74a062df03e7cc3a248519c3f8454bda0615da72376f9efdfa  build/rr_core/layout/final.def
