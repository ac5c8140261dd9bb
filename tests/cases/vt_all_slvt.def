COMPONENTS 1 ;
- a BUFx2_ASAP7_75t_SL ;
END COMPONENTS
