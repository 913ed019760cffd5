VERSION 5.8 ;
DESIGN bump_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 4000 1000 ) ( 4000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 12000 1000 ) ( 12000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 20000 1000 ) ( 20000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 28000 1000 ) ( 28000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 36000 1000 ) ( 36000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 44000 1000 ) ( 44000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 52000 1000 ) ( 52000 99000 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 8000 1000 ) ( 8000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 16000 1000 ) ( 16000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 24000 1000 ) ( 24000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 32000 1000 ) ( 32000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 40000 1000 ) ( 40000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 48000 1000 ) ( 48000 99000 )
        NEW M9 2000 + SHAPE STRIPE ( 56000 1000 ) ( 56000 99000 )
      ;
END SPECIALNETS
END DESIGN
