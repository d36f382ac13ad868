27a306b8a1ae0f1597de7c43fd4492fbe90650561105c8b4e1d2ac83b35fb15f  6_final.gds
