315d7564d8e4dce0e05d125c3fc9711a494154af5dcdae0ff672d8a47be369fe  6_final.gds
